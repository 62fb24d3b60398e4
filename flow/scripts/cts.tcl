# Clock tree: register tree with the SRAM clocks on its leaves, then timing
# repair against the built clock and detailed placement
source [file join [file dirname [info script]] after_place.tcl]
load_stage 3_place
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree's upper levels run
set_wire_rc -clock -layer M5

# The tree builder puts SRAM clock pins on a macro tree of their own, which
# clocks them well before the registers and costs many hold buffers at
# their inputs. They are taken off the clock for the build and joined to
# the register tree afterwards.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $kit_macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net in $clock_nets} {
      lappend macro_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins off the tree: [llength $macro_clock_pins]"

# Hardened partitions leave the tree too: as macro sinks the tree builder
# balanced the top's registers against their insertion delay with 63 delay
# buffers, and the top's port registers spread over 261 ps. The tree is
# built for this level's registers alone, and each partition is fed after.
set partition_clock_pins {}
if {[info exists level_partitions]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $level_partitions} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net ni $clock_nets} {
      error "partition [$inst getName]: its clock pin is not on a clock source net"
    }
    lappend partition_clock_pins [list $iterm $net]
    $iterm disconnect
  }
  puts "Partition clock pins off the tree: [llength $partition_clock_pins]"
}

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Leaves of the ungated tree: nets whose drivers lead back to a clock
# source through buffers alone
proc ungated_root {net} {
  while {1} {
    if {$net in $::clock_nets} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  set root [ungated_root $net]
  if {$root eq "" || $root eq $net} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      lassign [$driver getLocation] x y
      dict set leaves [$net getName] [list $net $root $x $y $driver]
    }
  }
}

# Each SRAM gets a leaf buffer of its own, fed from the grandparent of the
# nearest register leaf (its parent where the tree has no buffer above it). Its two clock pins (25 fF each) on a shared leaf
# made that leaf 46 ps later than the mean at FF, and the SRAM's write data
# then failed hold.
set sram_pins {}
foreach pin $macro_clock_pins {
  lassign $pin iterm root
  dict lappend sram_pins [[$iterm getInst] getName] $pin
}
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
dict for {sram pins} $sram_pins {
  lassign [lindex $pins 0] iterm root
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net leaf_root x y driver
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf near $sram"
  }
  # Two levels above the register leaf: from the leaf's own parent the
  # bank's clock still came 30 ps after the mean at FF, and the write data
  # from the sum loop's registers could not take the 50 ps of the SRAM's
  # hold without slowing the loop
  set parent [[$best findITerm A] getNet]
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set suffix [regsub -all {[^A-Za-z0-9]+} $sram _]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$suffix]
  set leaf_net [odb::dbNet_create $block clknet_sram_$suffix]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  foreach pin $pins {
    [lindex $pin 0] connect $leaf_net
  }
  # The buffer stands beside the driver of the net it hangs on and drives
  # the long wire to the SRAM itself. Placed at the SRAM, its wire loaded
  # that net, and the slice's slot ingress registers below it came 25 ps
  # later at SS.
  set tap_x $pin_x
  set tap_y $pin_y
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] tap_x tap_y
    }
  }
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock of %s: own leaf buffer on %s, beside leaf %s %.1f um away" $sram \
    [$parent getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
global_connect

# Scan chains again, leaf by leaf, before hold repair sees their links
source [file join $flow_dir scripts restitch_scan.tcl]
restitch_scan_by_leaf

# The top's scan outputs leave the block, so they are gated by test_mode
# here; a partition's scan output only feeds the top's chain port
if {[info exists level_partitions]} {
  source [file join $flow_dir scripts gate_scan_outputs.tcl]
  gate_scan_outputs
  global_connect
}

# Each partition's clock pin is fed from its clock source by a chain of
# buffers about 100 um apart, on the straight line from the source port to
# the pin; a buffer that would fall on a partition goes to the nearest
# point beside it. The balance below then sets the delays.
proc outside_partitions {x y} {
  set halo 1000
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] \
        [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
      set best [lindex [lsort -real -index 0 [lmap move $moves {
        list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move}]] 0]
      return [list [expr {$x + [lindex $best 1]}] [expr {$y + [lindex $best 2]}]]
    }
  }
  return [list $x $y]
}
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach pin $partition_clock_pins {
  lassign $pin iterm source
  set port_box [[lindex [$source getBTerms] 0] getBBox]
  set pin_box [$iterm getBBox]
  set x0 [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set y0 [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set x1 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y1 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set stages [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 100000.0)))}]
  set suffix [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
  set net $source
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $feed_master clkfeed_${suffix}_$stage]
    set out [odb::dbNet_create $block clknet_feed_${suffix}_$stage]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lassign [outside_partitions [expr {round($x0 + ($x1 - $x0) * $stage / double($stages))}] \
      [expr {round($y0 + ($y1 - $y0) * $stage / double($stages))}]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $out
  }
  $iterm connect $net
  puts "Partition clock of [[$iterm getInst] getName]: $stages feed buffers from [$source getName]"
}
if {[llength $partition_clock_pins]} {
  global_connect
}

# A level with hardened partitions: their registers must clock at the mean
# of this level's registers, against which the budgets count. A partition's
# clock pin plus its own tree (its final mean latency) is balanced against
# the mean of this level's registers by delay buffers, first at the root of
# this level's register branches, then in front of each partition's pin.
if {[info exists level_partitions]} {
  source [file join $flow_dir scripts balance_partitions.tcl]
  balance_partition_clocks
}

# The tree's new cells are legalized before repair, which then works
# around them (legalize_around_tree)
detailed_placement

# Port budgets against the built tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# The tree builder moves each clock gate to the middle of its branch, often
# onto other cells, and legalization then puts it several um away. On the
# slice the emitter's ingress gates (ICGx1) landed up to 12 um from their
# branches and drove the longer wire slowly, so that their port registers
# came 59.5 ps after the mean at SS. A gate above a port register later than
# port_gate_window_ps is sized up one step, and the tree legalized again
# (runs/port_skew.rst).
set port_gate_window_ps [expr {[info exists port_gate_window_ps] ? $port_gate_window_ps : 30}]
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}

proc clock_gate_above {inst} {
  set input [$inst findITerm CLK]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
  }
  return ""
}

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set registers [port_registers]
  if {![dict size $registers]} {
    break
  }
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means ss]
  set gates {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $registers [$inst getName]]} {
      continue
    }
    if {([dict get $corners ss] - $mean) * 1e12 > $port_gate_window_ps} {
      set gate [clock_gate_above $inst]
      if {$gate ne ""} {
        dict set gates [$gate getName] $gate
      }
    }
  }
  set sized 0
  dict for {name gate} $gates {
    set master [[$gate getMaster] getName]
    if {[dict exists $gate_sizes $master]} {
      set larger [dict get $gate_sizes $master]
      $gate swapMaster [[ord::get_db] findMaster $larger]
      puts "Clock gate $name above late port registers: $master to $larger"
      incr sized
    }
  }
  if {!$sized} {
    break
  }
  detailed_placement
}

# Early gated branches. A level may set port_gate_early_ps: a clock gate
# whose port registers all come more than that before the mean at SS takes
# a delay buffer in front of its clock pin, up to four, so that the branch
# moves toward the mean. On the slice the response output gate of bits 64
# to 95 came 31.7 to 36.5 ps before the mean (the other seven -9.7 to +19.2
# ps), and its registers, whose data select comes from rsp_ready, held the
# worst setup paths at global route (-0.033 ns, runs/eco_stage.rst).
if {[info exists port_gate_early_ps]} {
  set delay_master BUFx2_ASAP7_75t_L
  set dbu [$block getDbUnitsPerMicron]
  set delayed_total 0
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set registers [port_registers]
    lassign [::clock_arrival::measure clk] name pins means
    set mean [dict get $means ss]
    set latest {}
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![dict exists $registers [$inst getName]]} {
        continue
      }
      set gate [clock_gate_above $inst]
      if {$gate eq ""} {
        continue
      }
      set offset [expr {([dict get $corners ss] - $mean) * 1e12}]
      set key [$gate getName]
      if {![dict exists $latest $key] || $offset > [dict get $latest $key]} {
        dict set latest $key $offset
      }
    }
    set delayed 0
    dict for {gate_name offset} $latest {
      if {$offset >= -$port_gate_early_ps} {
        continue
      }
      set gate [$block findInst $gate_name]
      set clock_pin [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      set buffer_name clkearly_[regsub -all {[^A-Za-z0-9]+} $gate_name _]_$round
      insert_buffer -buffer_cell $delay_master -net [[$clock_pin getNet] getName] -load_pins [list $gate_name/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $buffer_name
      [[$gate findITerm CLK] getNet] setSigType CLOCK
      puts [format "Clock gate %s: port registers at most %.1f ps after the mean at SS, delay buffer %d" \
        $gate_name $offset $round]
      incr delayed
    }
    incr delayed_total $delayed
    if {!$delayed} {
      break
    }
    detailed_placement
  }
  puts "Early gated branches: $delayed_total delay buffers"
}
write_db [file join $build_dir 4_1_cts_tree.odb]

estimate_parasitics -placement
dict for {corner text} [port_register_spread] {
  puts "Clock arrival at $corner before repair: $text"
}

# Setup at SS, then hold at FF with a margin for the flat timing of the top.
# Every move here updates the required times of the whole design, so setup
# repair is held to the worst paths and a bounded number of moves.
repair_timing -setup -skip_last_gasp -repair_tns 0 -max_iterations 300
# Inputs have no minimum delay at the mean arrival, and scan links run
# flop to flop, so most endpoints take a hold buffer: the buffer limit is
# raised above the default fifth of the instances.
repair_hold
legalize_around_tree
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_constraints
check_supplies

write_db [file join $build_dir 4_cts.odb]
write_timing_reports 4_cts
report_clock_skew > [stage_report 4_cts_skew.rpt]
set spread {}
dict for {corner text} [port_register_spread] {
  dict set spread clock_$corner "\"$text\""
}
write_summary 4_cts $spread
