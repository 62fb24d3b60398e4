# Floorplan: netlist, scan flops, core size, macros, taps, M6 bands, power grid, pins
source [file join [file dirname [info script]] setup.tcl]

read_lefs
read_verilog [file join $build_dir 1_synth.v]
link_design $design_top
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# Scan flops: every DFFHQNx1 becomes SDFHx1 on the same nets. Flops of other
# masters (the reset synchronizers' asynchronous first stages) stay off scan.
# Each scan input loops to its own output until chains are stitched by
# location after global placement.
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
check_constraints

# Core size from the netlist: standard cells, taps and macros at the target utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.27
set site_width 0.054
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set tap_distance 25.0

# Taps depend on the core, so size twice
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
  set core_height [expr {sqrt($core_area / $core_aspect)}]
  set core_width [expr {$core_height * $core_aspect}]
  set taps [expr {($core_height / $row_height) * ($core_width / (2 * $tap_distance) + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
}
set core_height [expr {ceil(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $core_aspect / $site_width) * $site_width}]
# A partition with frozen pins keeps the outline that its pins were frozen on
set frozen_pins [file join $flow_dir floorplan $level.pins_frozen.tcl]
if {[file exists $frozen_pins]} {
  set file [open $frozen_pins]
  set text [read $file]
  close $file
  if {![regexp {# die ([0-9.]+) x ([0-9.]+) um} $text -> frozen_width frozen_height]} {
    error "$frozen_pins gives no die size"
  }
  puts [format "Floorplan: the sized core would be %.3f x %.3f um; the frozen die is %s x %s um" \
    $core_width $core_height $frozen_width $frozen_height]
  set core_width [expr {$frozen_width - 2 * $core_margin}]
  set core_height [expr {$frozen_height - 2 * $core_margin}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, taps about %.0f; core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $taps $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $track_script
set_layers

# M6 supply straps of the grid below, which a level's bands keep clear of
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

# M6 band along one edge for the top's crossings: blockages from the edge
# inwards, with every second M6 strap pair of the grid left standing between
# them, so that the band's cells are fed from M6 every 10.8 um rather than
# over the band's whole height by M5 alone. The band ends where its
# blockages add up to the height asked for (need, in um; a third of the
# height by default, a third of the M6 tracks).
proc m6_band {edge die_height core_lly {need {}}} {
  if {$need eq {}} {
    set need [expr {$die_height / 3.0}]
  }
  set pair [expr {$::m6_strap_width * 2 + $::m6_strap_spacing}]
  set clearance 0.1
  # Lower edges of the grid's strap pairs, at least 5 um from the band's edge
  set pairs {}
  for {set low [expr {$core_lly + $::m6_strap_offset - $::m6_strap_width / 2}]} \
      {$low + $pair <= $die_height} {set low [expr {$low + $::m6_strap_pitch}]} {
    if {$low >= 5.0 && $low + $pair <= $die_height - 5.0} {
      lappend pairs $low
    }
  }
  if {$edge eq "north"} {
    set pairs [lreverse $pairs]
  }
  set slabs {}
  set total 0.0
  set outer [expr {$edge eq "south" ? 0.0 : $die_height}]
  foreach kept [lmap {first second} $pairs {set first}] {
    set inner [expr {$edge eq "south" ? $kept - $clearance : $kept + $pair + $clearance}]
    set size [expr {abs($inner - $outer)}]
    if {$total + $size >= $need} {
      break
    }
    lappend slabs [lsort -real [list $outer $inner]]
    set total [expr {$total + $size}]
    set outer [expr {$edge eq "south" ? $kept + $pair + $clearance : $kept - $clearance}]
  }
  set rest [expr {$need - $total}]
  set inner [expr {$edge eq "south" ? $outer + $rest : $outer - $rest}]
  lappend slabs [lsort -real [list $outer $inner]]
  return $slabs
}

# Macros, keep-outs, pins and M6 bands of this level
source [file join $flow_dir floorplan $level.tcl]

# Macro legality: placed and fixed, inside the core, on the manufacturing
# grid, and apart from each other by at least both keep-outs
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
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# M6 bands: routing blockages across the die where the top's wires cross
set m6 [$tech findLayer M6]
foreach band $m6_bands {
  lassign $band south north
  odb::dbObstruction_create $block $m6 0 [expr {round($south * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($north * $dbu)}]
}

# Taps and end caps; rows stop at the macro keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Power grid. M6 straps stop at the bands' blockages, so inside a band only
# the pairs that a level leaves between its blockages remain.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A level may set a closer M5 pitch (m5_strap_pitch): rows cut short by its
# SRAMs' keep-outs are then fed from a strap nearer their ends
if {![info exists m5_strap_pitch]} {
  set m5_strap_pitch 5.4
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The SRAMs' M4 supply rails meet the core's M5 straps only once or twice
# across a macro 8 to 17 um wide, and their drop was the partitions' worst
# (1.03% at the slice's group table, 1.90% at the combiner's partial bank):
# M5 straps over each SRAM at a third of the core's pitch, tied to M6
# A level whose SRAMs stand closer than the straps' reach sets a wider
# halo for their grids (sram_grid_halo), so that no short piece of the core
# grid is left between two of them
if {![info exists sram_grid_halo]} {
  set sram_grid_halo [list $macro_halo_x $macro_halo_y]
}
define_pdn_grid -name sram -macro -default -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# Pins. A partition whose pins are frozen takes every pin from its frozen
# file, so that the top's abstract of it stays valid. Otherwise pins go on
# M4 (west and east edges) and M5 (north and south edges), and are placed
# again after a first global placement, next to the cells that they serve.
if {[file exists $frozen_pins]} {
  source $frozen_pins
} else {
  set pin_exclude {}
  set pin_ver_layers M5
  set pin_script [file join $flow_dir floorplan $level.pins.tcl]
  if {[file exists $pin_script]} {
    source $pin_script
  }
  place_pins -hor_layers M4 -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks {*}$pin_exclude
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] pins are not placed: [lrange $unplaced 0 9]"
}

check_supplies -floorplanning

write_db [file join $build_dir 2_floorplan.odb]
