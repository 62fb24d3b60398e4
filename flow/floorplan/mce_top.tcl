# mce_top floorplan: slices in two rows of two, the combiner in a centre
# column between them, and the die sized by the binding cut

set row_height 0.27
set site_width 0.054
set macro_halo_x 1.08
set macro_halo_y 1.08

# Partitions by name
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_combiner} {
  set partition($name) [$block findInst $name]
  if {$partition($name) eq "NULL"} {
    error "no partition $name in the netlist"
  }
}
set slice_master [$partition(u_slice0) getMaster]
set combiner_master [$partition(u_combiner) getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set combiner_width [expr {[$combiner_master getWidth] / double($dbu)}]
set combiner_height [expr {[$combiner_master getHeight] / double($dbu)}]

# Ports by pattern
proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Spans of M6 that a partition leaves to the top, in microns from its south
# edge: the complement of the closed spans that its abstract lists
foreach master [list $slice_master $combiner_master] {
  source [file join $build_dir views [$master getName].m6_closed.tcl]
}
proc free_m6 {master} {
  set free {}
  set y 0.0
  foreach span [lsort -real -index 0 $::m6_closed([$master getName])] {
    lassign $span low high
    if {$low > $y} {
      lappend free [list $y $low]
    }
    set y [expr {max($y, $high)}]
  }
  set height [expr {[$master getHeight] / double($::dbu)}]
  if {$y < $height} {
    lappend free [list $y $height]
  }
  return $free
}
set slice_bands [free_m6 $slice_master]
set slice_band_height 0.0
foreach band $slice_bands {
  set slice_band_height [expr {$slice_band_height + [lindex $band 1] - [lindex $band 0]}]
}

# Die height from the binding cut, the vertical line at the east column's
# west edge. It is crossed by M6 in the bands of the two east slices and by
# M2, M4 and M6 in the middle channel and the north and south margins
# (7 M2 tracks a row, M4 at 48 nm, M6 at 64 nm: 62.4 a micron). Each row
# carries half of the wires. A row's links, results, table bus and
# requester completions leave its south edge, so they cross in the open
# height below it, or in its east slice's bands by a jog on M7. The north
# row's west-column completions cross in the north margin instead, which
# leaves the middle channel, held to 12 um, to the rest of that row.
set m6_pitch 0.064
set open_tracks_per_um 62.4
set edge_pins_per_um [expr {1 / 0.048 + 1 / 0.064}]
set cut_demand [tcl::mathop::+ {*}[dict values $cut_wires]]
set row_demand [expr {$cut_demand / 2.0}]
set band_tracks [expr {$slice_band_height / $m6_pitch}]
set north_completions [llength [port_names {cpl0_*}]]
set channel_rows [expr {int(floor($channel_width / $row_height + 1e-6))}]
set channel [expr {$channel_rows * $row_height}]
set channel_need [expr {(($row_demand - $north_completions) / $cut_fill - $band_tracks) / $open_tracks_per_um}]
if {$channel_need > $channel} {
  error [format "the north row needs a middle channel of %.2f um" $channel_need]
}
set north_need [expr {max($north_completions / $cut_fill / $open_tracks_per_um, $north_completions / $edge_pins_per_um + $core_margin)}]
set south_need [expr {($row_demand / $cut_fill - $band_tracks) / $open_tracks_per_um}]
set north_rows [expr {int(ceil($north_need / $row_height - 1e-6))}]
set south_rows [expr {int(ceil($south_need / $row_height - 1e-6))}]
set cut_height [expr {2 * $slice_height + $channel + ($north_rows + $south_rows) * $row_height}]

# Die width from the columns: west margin, two slice columns, their channels
# and the combiner. The die is 2:1 and takes the larger of the two; rows
# left over go to the south margin.
set column_channel [expr {floor($channel_width / $site_width + 1e-6) * $site_width}]
set west_edge [expr {floor($west_margin / $site_width + 1e-6) * $site_width}]
set column_width [expr {$west_edge + 2 * $slice_width + 2 * $column_channel + $combiner_width + $east_margin}]
set die_rows [expr {int(ceil(max($cut_height, $column_width / 2) / $row_height - 1e-6))}]
set die_height [expr {$die_rows * $row_height}]
set die_width [expr {2 * $die_height}]
set north_margin [expr {$north_rows * $row_height}]
set south_margin [expr {$die_height - 2 * $slice_height - $channel - $north_margin}]
set cut_capacity [expr {2 * $band_tracks + $open_tracks_per_um * ($die_height - 2 * $slice_height)}]

# Columns: channels between partitions are held to 12 um, so the spare width
# of the 2:1 die goes to the west margin, where the west column's ingress
# rises and the requester completions and APB pins sit
set spare_width [expr {$die_width - $column_width}]
set west_edge [expr {$west_edge + floor($spare_width / $site_width + 1e-6) * $site_width}]
set east_edge [expr {$die_width - $east_margin - $slice_width}]
set centre_west [expr {$west_edge + $slice_width + $column_channel}]
set centre_east [expr {$east_edge - $column_channel}]
set south_row $south_margin
set north_row [expr {$south_margin + $slice_height + $channel}]
set middle [expr {$north_row - $channel / 2}]
set combiner_x [expr {$centre_west + round(($centre_east - $centre_west - $combiner_width) / 2 / $site_width) * $site_width}]
set combiner_y [expr {round(($middle - $combiner_height / 2) / $row_height) * $row_height}]

puts [format "Top outline: slice %.3f x %.3f um, combiner %.3f x %.3f um, free M6 %.2f um a slice" \
  $slice_width $slice_height $combiner_width $combiner_height $slice_band_height]
puts [format "Top outline: %d wires, %.0f a row; middle channel needs %.2f um, north margin %.2f um, south margin %.2f um" \
  $cut_demand $row_demand $channel_need $north_need $south_need]
puts [format "Top outline: the cut needs a die %.2f um tall; the columns need %.2f um, half of it %.2f" \
  $cut_height $column_width [expr {$column_width / 2}]]
puts [format "Top outline: die %.3f x %.3f um, margins %.2f um south and %.2f um north, channel %.2f um" \
  $die_width $die_height $south_margin $north_margin $channel]
puts [format "Top outline: cut %.0f tracks (%.0f in bands), %.1f%% full with %d wires" \
  $cut_capacity [expr {2 * $band_tracks}] [expr {100.0 * $cut_demand / $cut_capacity}] $cut_demand]
puts [format "Top outline: columns at %.3f and %.3f um, centre column %.3f um wide, combiner at (%.3f, %.3f)" \
  $west_edge $east_edge [expr {$centre_east - $centre_west}] $combiner_x $combiner_y]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $track_script
set_layers

# Partitions, all R0: slices 0 and 1 north, 2 and 3 south, 0 and 2 west
set slice_origin(u_slice0) [list $west_edge $north_row]
set slice_origin(u_slice1) [list $east_edge $north_row]
set slice_origin(u_slice2) [list $west_edge $south_row]
set slice_origin(u_slice3) [list $east_edge $south_row]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  place_macro -macro_name $name -location $slice_origin($name) -orientation R0
}
place_macro -macro_name u_combiner -location [list $combiner_x $combiner_y] -orientation R0
foreach name [array names partition] {
  $partition($name) setPlacementStatus FIRM
}

# M6 closed over each partition outside its bands, as routing blockages of
# this level (the abstracts leave M6 open, see partition_abstract.tcl)
set m6 [$tech findLayer M6]
foreach name [array names partition] {
  set box [$partition($name) getBBox]
  foreach span $m6_closed([[$partition($name) getMaster] getName]) {
    lassign $span low high
    odb::dbObstruction_create $block $m6 [$box xMin] [expr {[$box yMin] + round($low * $dbu)}] \
      [$box xMax] [expr {[$box yMin] + round($high * $dbu)}]
  }
}

# Power grid: followpins for the top's own rows, straps on M7 to M9, and
# the partitions' M6 supply pins joined to the M7 straps above them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
# M8 to M9 vias at the default cut pitch fail the wire check on the GDS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name partitions -macro -cells [list [$slice_master getName] [$combiner_master getName]] \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
# Default M6 to M7 cuts stand 34 nm apart against 45 nm of V6 spacing
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Pins

# Span of a partition's pins along one axis, in die microns
proc pin_span {inst pattern axis} {
  set low 1e12
  set high -1e12
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    if {$axis eq "x"} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    } else {
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
    set low [expr {min($low, $centre)}]
    set high [expr {max($high, $centre)}]
  }
  return [list $low $high]
}

# The south-west slice's completions enter on the east edge and cross
# u_slice3 on M6, and the east column's requester completions cross the west
# slice of their row to the west edge. Their pins sit on M6 at the heights
# where that slice leaves M6 free, spread over its tracks.
set m6_tracks [[$block findTrackGrid $m6] getGridY]
proc band_pins {names side slice} {
  set bottom [lindex [$slice getOrigin] 1]
  set slots {}
  foreach band $::slice_bands {
    set low [expr {$bottom + round(([lindex $band 0] + 0.1) * $::dbu)}]
    set high [expr {$bottom + round(([lindex $band 1] - 0.1) * $::dbu)}]
    foreach y $::m6_tracks {
      if {$y >= $low && $y <= $high} {
        lappend slots $y
      }
    }
  }
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "$count pins for [llength $slots] free M6 tracks over [$slice getName]"
  }
  set x [expr {$side eq "west" ? 0.0 : $::die_width}]
  set step [expr {double([llength $slots]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set y [lindex $slots [expr {int($index * $step)}]]
    place_pin -pin_name [lindex $names $index] -layer M6 -location [list $x [expr {$y / double($::dbu)}]] \
      -pin_size {0.256 0.032} -force_to_die_boundary
  }
}
band_pins [port_names {cpl2_*}] east $partition(u_slice3)
band_pins [port_names {rsp1_*}] west $partition(u_slice0)
band_pins [port_names {rsp3_*}] west $partition(u_slice2)

# The north-west slice's completions cross in the north margin, with their
# pins on the east edge beside it, spread over its M4 and M6 tracks
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set margin_low [expr {round(($north_row + $slice_height) * $dbu)}]
set margin_high [expr {round($die_height * $dbu)}]
set slots {}
foreach {layer tracks} [list M4 $m4_tracks M6 $m6_tracks] {
  foreach y $tracks {
    if {$y > $margin_low + 100 && $y < $margin_high - 100} {
      lappend slots [list $y $layer]
    }
  }
}
set slots [lsort -integer -index 0 $slots]
set names [port_names {cpl0_*}]
set step [expr {double([llength $slots]) / [llength $names]}]
if {$step < 1} {
  error "[llength $names] completion pins for [llength $slots] tracks in the north margin"
}
for {set index 0} {$index < [llength $names]} {incr index} {
  lassign [lindex $slots [expr {int($index * $step)}]] y layer
  set size [expr {$layer eq "M4" ? {0.256 0.024} : {0.256 0.032}}]
  place_pin -pin_name [lindex $names $index] -layer $layer -location [list $die_width [expr {$y / double($dbu)}]] \
    -pin_size $size -force_to_die_boundary
}

# Ingress and requester completion pins, spread evenly over the tracks of
# their span. Left to place_pins, each 332-pin link was packed into 11 um,
# and the detailed router's first pass left 2,000 to 4,000 markers at each
# such cluster. Ingress of the west column rises in the west margin, the
# north-west slice's on its outer side. Ingress of the south-east slice
# rises below the combiner and turns into the channel east of it, and that
# of the north-east slice rises over the south-east slice on M7, since the
# channel alone has about 580 vertical tracks for both links.
proc spread_pins {names edge low high layers} {
  set slots {}
  foreach layer $layers {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set tracks [expr {$edge in {bottom top} ? [$grid getGridX] : [$grid getGridY]}]
    foreach position $tracks {
      if {$position >= round($low * $::dbu) && $position <= round($high * $::dbu)} {
        lappend slots [list $position $layer]
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "$count pins for [llength $slots] tracks on the $edge edge from $low to $high um"
  }
  set step [expr {double([llength $slots]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] position layer
    set width [expr {[[$::tech findLayer $layer] getWidth] / double($::dbu)}]
    set along [expr {$position / double($::dbu)}]
    switch $edge {
      bottom {set location [list $along 0]; set size [list $width 0.256]}
      top {set location [list $along $::die_height]; set size [list $width 0.256]}
      left {set location [list 0 $along]; set size [list 0.256 $width]}
      right {set location [list $::die_width $along]; set size [list 0.256 $width]}
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}
set west_half [expr {$west_edge / 2}]
set slice0_apb_gap [list [expr {$north_row + [lindex $slice_bands 0 1] + 1}] [expr {$north_row + [lindex $slice_bands 1 0] - 1}]]
spread_pins [port_names {req0_*}] bottom 0.5 [expr {$west_half - 0.25}] {M3 M5}
spread_pins [port_names {req2_*}] bottom [expr {$west_half + 0.25}] [expr {$west_edge - 0.5}] {M3 M5}
spread_pins [port_names {req3_*}] bottom [expr {$east_edge - 40}] [expr {$east_edge - 0.5}] {M3 M5}
spread_pins [port_names {req1_*}] bottom [expr {$east_edge + 0.5}] [expr {$east_edge + 40}] {M3 M5}

# Requester completions of the west column: the south-west slice's below
# its band, the north-west slice's from the middle channel up to the APB
# pins, so that only a short run of each link shares the channel with the
# combiner links
spread_pins [port_names {rsp2_*}] left 0.5 [expr {$south_row + [lindex $slice_bands 0 1] - 0.5}] {M4}
spread_pins [port_names {rsp0_*}] left [expr {$middle - $channel / 2 + 0.2}] [expr {[lindex $slice0_apb_gap 0] - 0.5}] {M4}

# Other pins by interface, next to the partition pins they serve
set pin_hor_layers {M4 M6}
set pin_ver_layers {M3 M5 M7}
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region left:[expr {$middle - $channel / 2 + 0.2}]-[expr {$middle + $channel / 2 - 0.2}]
set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn}] -region left:[join $slice0_apb_gap -]
foreach {ports slice} {cpl1_* u_slice1 cpl3_* u_slice3} {
  lassign [pin_span $partition($slice) cpl_* y] low high
  set_io_pin_constraint -pin_names [port_names $ports] -region right:[expr {$low - 1}]-[expr {$high + 1}]
}
foreach {ports slice} {{rep0_* rep2_*} u_slice0 {rep1_* rep3_*} u_slice1} {
  lassign [pin_span $partition($slice) rep_* x] low high
  set_io_pin_constraint -pin_names [port_names $ports] -region top:[expr {$low - 1}]-[expr {$high + 1}]
}
set centre [expr {($centre_west + $centre_east) / 2}]
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] -region bottom:[expr {$centre - 10}]-[expr {$centre + 10}]
