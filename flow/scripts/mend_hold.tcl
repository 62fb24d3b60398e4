# Hold mending after repair. The global route stage estimates parasitics
# from its route after each round; the ECO stage passes estimate = 0 to
# keep the extracted parasitics that it reads.
# Hold endpoints that repair leaves (RSZ-0064, at the SRAMs' 50 ps of hold
# behind the sum loop's registers) get a delay cell right at the pin, where
# it slows no other path, as long as the pin has setup slack to spare
proc mend_hold {rounds {estimate 1}} {
  set block [ord::get_db_block]
  set cell HB1xp67_ASAP7_75t_L
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1]
    if {![llength $ends]} {
      break
    }
    set mended 0
    set skipped 0
    foreach end $ends {
      set pin [get_property $end endpoint]
      if {[sta::object_type $pin] ne "Pin" || [get_property $pin is_port]} {
        incr skipped
        continue
      }
      if {[get_property $pin slack_max] < 60} {
        incr skipped
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $pin]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name holdmend_${round}_ -net_name holdmend_${round}_net
      incr mended
    }
    if {$estimate} {
      estimate_parasitics -global_routing
    }
    incr total $mended
    puts [format "Hold mend round %d: %d delay cells, %d endpoints left alone, hold WNS %.1f ps" \
      $round $mended $skipped [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {!$mended} {
      break
    }
  }
  return $total
}
