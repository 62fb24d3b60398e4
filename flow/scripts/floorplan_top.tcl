# Floorplan of the top level: netlist and scan flops, then die, partitions,
# pins and grid from flow/floorplan/mce_top.tcl
source [file join [file dirname [info script]] setup.tcl]

read_lefs
read_verilog [file join $build_dir 1_synth.v]
link_design $design_top
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# Scan flops, as in floorplan.tcl: every DFFHQNx1 becomes SDFHx1, its scan
# input looped to its own output until the chains are stitched
set scan_master [$db findMaster $scan_flop]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plain_flop} {
    continue
  }
  set name [$inst getName]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach term {D CLK QN} {
    [$scan findITerm $term] connect [[$inst findITerm $term] getNet]
  }
  [$scan findITerm SE] connect $scan_enable_net
  [$scan findITerm SI] connect [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  incr swapped
}
puts "Scan swap: $swapped flops to $scan_flop"

read_constraints

# Die, partitions, pins and grid of this level
source [file join $flow_dir floorplan $level.tcl]

# Partition legality: placed, inside the core, on the manufacturing grid,
# and apart by at least both keep-outs
set grid [expr {round([$tech getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "Illegal macro: $name is not placed"
    incr illegal
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Illegal macro: $name lies outside the core"
    incr illegal
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "Illegal macro: $name is off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst || [string compare $name [$other getName]] > 0} {
      continue
    }
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {$gap_x < 2 * $macro_halo_x * $dbu && $gap_y < 2 * $macro_halo_y * $dbu} {
      puts "Illegal macro: $name and [$other getName] overlap or share a keep-out"
      incr illegal
    }
  }
}
if {$illegal} {
  error "$illegal macro placement faults"
}

# Taps and end caps; rows stop at the partition keep-outs
tapcell -distance 25.0 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Grid as defined by the level script, taps included
global_connect
pdngen

# Pins not placed by the level script
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks

# One tie cell for each constant pin, beside it. Synthesis gives one tie
# cell to each value, which at the top would drive the fixed header bits of
# every port and partition pin across the die.
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout -separation 0.5 [join $tie /]
}
global_connect

# Register stages at their sites (place_stage_sites in the level script)
if {[llength [info procs place_stage_sites]]} {
  place_stage_sites
}

# Supply check: every supply pin on a net, and each net in one piece
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db [file join $build_dir 2_floorplan.odb]
