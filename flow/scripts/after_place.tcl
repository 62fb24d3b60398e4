# Common start of the stages after placement: the clock is built from
# here on, so the constraints time it propagated and the port budgets count
# from the registers' mean clock arrival
source [file join [file dirname [info script]] setup.tcl]

proc estimate_before_constraints {} {
  set sdc [open [file join $::flow_dir .. constraints $::level.func.sdc]]
  set clocks 0
  foreach line [split [read $sdc] "\n"] {
    if {[string match "create_clock *" $line]} {
      eval $line
      incr clocks
    }
  }
  close $sdc
  if {$clocks == 0} {
    error "no create_clock line in the functional constraints"
  }
  set_propagated_clock [all_clocks]
  source $::rc_script
  set_layers
  estimate_parasitics -placement
  delete_clock [all_clocks]
  puts "Wire parasitics estimated from placement ahead of the constraints ($clocks clocks)"
}

proc load_built_stage {name} {
  read_db [file join $::build_dir $name.odb]
  set ::clock_tree_built 1
  # A level may estimate wire parasitics from placement before it reads
  # its constraints (constraints_after_estimate), so that the port budgets
  # count from the register nearest the registers' mean arrival on wires.
  # Chosen on the bare tree, the top's reference register stood 66 to 86 ps
  # after the mean once global route had given the tree its wires. The
  # clocks are defined for the estimate (the clock nets take the clock's
  # wire resistance) and deleted again before the constraints are read.
  if {[info exists ::constraints_after_estimate] && $::constraints_after_estimate} {
    estimate_before_constraints
  }
  read_constraints
  set_layers
  # A level may keep its clock nets off the lower layers
  # (clock_min_route_layer): the tree is built on an M5 wire estimate, and
  # the 8-lane combiner's gated leaf nets, routed mostly on M2 and M3, came
  # out of global route with slews up to 338 ps and its port registers
  # 142 ps apart, against 38 ps after the tree
  if {[info exists ::clock_min_route_layer]} {
    set_routing_layers -signal $::min_route_layer-$::max_route_layer \
      -clock $::clock_min_route_layer-$::max_route_layer
  }
}

# Registers on port paths: their clock arrival against the mean of all
# registers, worst at each corner, in ps. Ports reach their registers
# through at most a few buffers. The test controls are left out, since
# sign-off's modes hold them by case analysis.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en test_mode}} {
      continue
    }
    # Buffers and inverters, hold buffers among them, are passed without
    # counting towards the depth, or repair would hide the registers
    set nets [list $net]
    set seen {}
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set input [expr {[$iterm getIoType] eq "INPUT"}]
          if {$input != ([$bterm getIoType] eq "INPUT")} {
            continue
          }
          if {[is_register $inst]} {
            dict set registers [$inst getName] 1
            continue
          }
          set through [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
          foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getIoType] ne [$iterm getIoType]} {
              if {$through} {
                lappend nets [$other getNet]
              } else {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $registers
}

proc port_register_spread {} {
  set registers [port_registers]
  # At the top, the ports reach the partitions' pins, not registers of its own
  if {![dict size $registers] && [info exists ::level_partitions]} {
    return [list all "no register of this level on a port path"]
  }
  set spread {}
  lassign [::clock_arrival::measure clk] name pins means
  # The registers are named as the database names them, with escaped
  # brackets, which the timer's full names lack
  dict for {pin corners} $pins {
    if {![dict exists $registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      continue
    }
    dict for {corner time} $corners {
      set off [expr {abs($time - [dict get $means $corner]) * 1e12}]
      if {![dict exists $spread $corner] || $off > [dict get $spread $corner]} {
        dict set spread $corner $off
      }
    }
  }
  set result {}
  dict for {corner mean} $means {
    if {![dict exists $spread $corner]} {
      error "no register on a port path"
    }
    lappend result $corner [format "mean %.1f ps, %d port registers within %.1f ps" \
      [expr {$mean * 1e12}] [dict size $registers] [dict get $spread $corner]]
  }
  return $result
}

# Stage summary for the run table: slack at both corners, areas, cells by
# threshold flavour and whatever the stage adds
proc write_summary {stage {extra {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set counts {L 0 R 0 SL 0 other 0}
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set summary [open [stage_report $stage.summary] w]
  # Setup binds at SS and hold at FF, so the worst of both corners is each one's
  puts $summary [format "setup_wns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
  puts $summary [format "hold_wns_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
  puts $summary [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  puts $summary [format "hold_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "macro_area_um2 %.1f" $macro_area]
  puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $summary "cells $cells"
  dict for {flavour count} $counts {
    puts $summary [format "cells_%s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  dict for {key value} $extra {
    puts $summary "$key $value"
  }
  close $summary
  puts [exec cat [stage_report $stage.summary]]
}

proc write_timing_reports {stage} {
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [stage_report ${stage}_setup.rpt]
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [stage_report ${stage}_hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [stage_report ${stage}_electrical.rpt]
}

# Hold repair at FF with a margin for the top's flat timing. The kit's delay
# cells (HB*xp67), barred everywhere else by the *xp* pattern, are freed
# here; in the runs so far repair still chose BUFx2_ASAP7_75t_R for every
# endpoint (runs/route_partitions.rst). Inputs have no minimum delay at the
# mean arrival and scan links run flop to flop, so most endpoints take a
# cell: the limit is raised above the default fifth of the instances.
proc repair_hold {} {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
  if {[llength $delay_cells] == 0} {
    error "no delay cells in the libraries"
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 8 -max_buffer_percent 40
  set_dont_use $delay_cells
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  puts "Hold cells in the design by master: $counts"
}

# Detailed placement around the clock tree: the tree's cells (clock gates
# and every cell that drives a clock net) are locked, so that legalizing
# the repair's new cells cannot push them from where the tree was built
# and legalized (runs/port_skew.rst).
proc clock_tree_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc legalize_around_tree {} {
  set locked {}
  foreach inst [clock_tree_cells] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "Detailed placement with [llength $locked] clock tree cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
