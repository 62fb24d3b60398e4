# Clock balance between a level's own registers and its hardened partitions,
# sourced by cts.tcl after the tree is built. Times are at the slow corner.

# A partition's own insertion delay: the level's clock plan gives it as a
# figure (partition_insertion, ps at each corner), which the partition's
# final stage must then meet (check_partition_insertion). Without a plan
# it is the mean clock arrival of its registers in the summary of its final
# stage, with extracted parasitics. The global-route views' estimate was
# about 110 ps later, and a top balanced to it clocked its partitions that
# much early.
proc partition_latency {partition corner} {
  if {[info exists ::partition_insertion]} {
    return [expr {[dict get $::partition_insertion $partition $corner] * 1e-12}]
  }
  return [partition_final_latency $partition $corner]
}

proc partition_final_latency {partition corner} {
  set summary [file join $::build_dir .. $partition reports $::partition_clock_stage.summary]
  set file [open $summary]
  set text [read $file]
  close $file
  if {![regexp "clock_$corner \"mean (\[0-9.\]+) ps" $text -> latency]} {
    error "no clock_$corner mean in $summary"
  }
  return [expr {$latency * 1e-12}]
}

# Nets from a clock pin's net up to the clock source, through buffers,
# inverters and clock gates
proc clock_ancestors {net} {
  set nets [list $net]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $nets
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set input [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } else {
      return $nets
    }
    set net [$input getNet]
    lappend nets $net
  }
}

# Arrival of the rising clock at an instance pin, at one corner
proc clock_pin_arrival {pin_name corner} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  foreach clock [dict keys $times] {
    if {[dict exists $times $clock $corner]} {
      return [dict get $times $clock $corner]
    }
  }
  error "no clock arrival at $pin_name"
}

proc level_register_mean {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  return [dict get $means $corner]
}

proc balance_state {corner} {
  global partition_pins
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set mean [level_register_mean $corner]
  set offsets {}
  dict for {inst info} $partition_pins {
    lassign $info pin latency
    dict set offsets $inst [expr {[clock_pin_arrival $pin $corner] + $latency - $mean}]
  }
  return [list $mean $offsets]
}

proc balance_partition_clocks {} {
  if {[catch {balance_partition_clocks_body} message]} {
    puts $::errorInfo
    error "partition clock balance: $message"
  }
}

proc balance_partition_clocks_body {} {
  global partition_pins
  set block [ord::get_db_block]
  set corner [lindex $::corner_names 0]
  set buffer_cell BUFx4_ASAP7_75t_L
  set ::clock_tree_built 1
  read_constraints

  # Partition clock pins and their insertion delays
  set partition_pins {}
  set partition_nets {}
  foreach inst [$block getInsts] {
    set partition [[$inst getMaster] getName]
    if {$partition ni $::level_partitions} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    dict set partition_pins [$inst getName] [list "[$inst getName]/clk" [partition_latency $partition $corner]]
    foreach ancestor [clock_ancestors $net] {
      dict set partition_nets [$ancestor getName] 1
    }
  }

  # Branches that serve only this level's registers: below the last net
  # that they share with a partition
  set branches {}
  set shared 0
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    # Registers of another clock (pclk) share no net with a partition
    set child ""
    set joined 0
    foreach ancestor [clock_ancestors $net] {
      if {[dict exists $partition_nets [$ancestor getName]]} {
        set joined 1
        break
      }
      set child $ancestor
    }
    if {!$joined} {
      continue
    }
    if {$child ne ""} {
      dict set branches [$child getName] $child
    } else {
      incr shared
    }
  }
  puts "Partition clock balance: [dict size $partition_pins] partition pins, [dict size $branches] register branches, $shared registers on a partition's own net"

  # Delay the register branches until their mean is no earlier than the
  # latest partition
  lassign [balance_state $corner] mean offsets
  set inserted 0
  for {set round 0} {$round < 40} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $offsets]]
    puts [format "Partition clock balance: register mean %.1f ps, latest partition %+.1f ps" \
      [expr {$mean * 1e12}] [expr {$latest * 1e12}]]
    if {$latest <= 5e-12} {
      break
    }
    dict for {name net} $branches {
      set driver_box [[lindex [$net getITerms] 0] getBBox]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver_box [$iterm getBBox]
        }
      }
      # The new buffer goes between the branch net's driver and its loads,
      # so each round lengthens the chain at the branch's head
      insert_buffer -buffer_cell $buffer_cell -net $name -location \
        [list [expr {[$driver_box xMin] / 1000.0}] [expr {[$driver_box yMin] / 1000.0}]] \
        -buffer_name clkdly_regs_${round}_
      incr inserted
    }
    lassign [balance_state $corner] mean offsets
  }

  # Then each partition that is early gets buffers in front of its pin
  dict for {inst info} $partition_pins {
    lassign $info pin latency
    for {set round 0} {$round < 40} {incr round} {
      set offset [dict get $offsets $inst]
      if {$offset >= -8e-12} {
        break
      }
      set iterm [[$block findInst $inst] findITerm clk]
      set box [$iterm getBBox]
      insert_buffer -buffer_cell $buffer_cell -net [[$iterm getNet] getName] -load_pins [list $pin] \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name clkdly_[regsub -all {[^A-Za-z0-9]+} $inst _]_${round}_
      incr inserted
      lassign [balance_state $corner] mean offsets
    }
  }
  dict for {inst offset} $offsets {
    puts [format "Partition clock balance: %s registers %+.1f ps from the mean at %s" $inst [expr {$offset * 1e12}] $corner]
  }
  puts "Partition clock balance: $inserted delay buffers"
}

# Each partition's final insertion delay against the clock plan's figure,
# at each corner
proc check_partition_insertion {} {
  set misses {}
  foreach partition $::level_partitions {
    foreach corner $::corner_names {
      set planned [dict get $::partition_insertion $partition $corner]
      set measured [expr {[partition_final_latency $partition $corner] * 1e12}]
      set difference [expr {$measured - $planned}]
      puts [format "Partition insertion delay: %s at %s %.1f ps, planned %.1f ps (%+.1f ps)" \
        $partition $corner $measured $planned $difference]
      if {abs($difference) > $::partition_insertion_tolerance} {
        lappend misses "$partition at $corner [format %+.1f $difference] ps"
      }
    }
  }
  if {[llength $misses]} {
    error "partition insertion delay off the clock plan by more than $::partition_insertion_tolerance ps: [join $misses {, }]"
  }
}
