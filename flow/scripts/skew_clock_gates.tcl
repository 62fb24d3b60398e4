# Useful skew for clock gates whose enable misses setup, sourced by the
# routed database's ECO stage (estimate = 0 keeps its extracted parasitics). A gate sits above its registers in the
# tree, so its clock comes early and an enable from an input port in the
# same cycle can miss setup (the slice's response output gates, enabled by
# rsp_ready, were 30 ps short). Delay buffers in front of the gate's clock
# pin move the gate and its registers later, as far as the registers' own
# outgoing slack and the port-register window allow.

# Register clock pins below a gated clock net, through buffers and inverters
proc gated_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers $inst
        }
      }
    }
    set nets $next
  }
  return $registers
}

# Worst setup slack of paths that start at a register (ps)
proc launch_slack {inst} {
  set worst 1e9
  foreach output {QN Q} {
    set iterm [$inst findITerm $output]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/$output] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc skew_clock_gates {window_ps {estimate 1}} {
  set block [ord::get_db_block]
  set buffer_cell BUFx2_ASAP7_75t_L
  set corner [lindex $::corner_names 0]
  set total 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set enable_slack [get_property [get_pins $name/ENA] slack_max]
    if {$enable_slack eq "INF" || $enable_slack >= 0} {
      continue
    }
    set registers [gated_registers [[$inst findITerm GCLK] getNet]]
    for {set step 0} {$step < 6} {incr step} {
      # Room: the registers' outgoing slack, and their clock against the
      # level's mean within the window
      lassign [::clock_arrival::measure clk] clock pins means
      set mean [dict get $means $corner]
      set room 1e9
      foreach register $registers {
        set room [expr {min($room, [launch_slack $register] - 5)}]
        set pin [get_pins [$register getName]/CLK]
        if {[dict exists $pins $pin $corner]} {
          set late [expr {([dict get $pins $pin $corner] - $mean) * 1e12}]
          set room [expr {min($room, $window_ps - $late)}]
        }
      }
      if {$enable_slack >= 0 || $room < 12} {
        break
      }
      set clock_pin [$inst findITerm CLK]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $buffer_cell -net [[$clock_pin getNet] getName] -load_pins [list $name/CLK] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clkskew_[regsub -all {[^A-Za-z0-9]+} $name _]_${step}_
      incr total
      if {$estimate} {
        estimate_parasitics -placement
      }
      set enable_slack [get_property [get_pins $name/ENA] slack_max]
    }
    puts [format "Clock gate %s: enable slack %.1f ps after %d delay buffers, %d registers" \
      $name $enable_slack $step [llength $registers]]
  }
  puts "Clock gate skew: $total delay buffers"
}
