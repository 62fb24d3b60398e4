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

# Wires of a partition's pins: pins in a pattern whose net reaches another
# cell or a port. Nets from tie cells stay beside the pin and are not counted.
proc pin_wires {inst patterns} {
  set count 0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
        break
      }
    }
    set net [$iterm getNet]
    if {!$match || $net eq "NULL"} {
      continue
    }
    set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set tied 0
    foreach other [$net getITerms] {
      if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$others > 0 && !$tied} {
      incr count
    }
  }
  return $count
}
proc port_wires {patterns} {
  set count 0
  foreach name [port_names $patterns] {
    set net [[$::block findBTerm $name] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
      incr count
    }
  }
  return $count
}

# Die height from the region plan at the east column's west edge: M6 in the
# band of each east slice, and M2, M4 and M6 in the middle channel and the
# margins. A row's links, results, requester completions and table bus leave
# its east slice's south edge into the band above or the channel or margin
# below; the south row's share the band and the south margin with the
# west slice's member completions. The north-west slice's member completions
# cross in the north margin.
set m6_pitch 0.064
# Tracks that the global router offers, not raw ones: it holds back the
# flow's adjustment on each layer (25% on M2 and M4, route_adjustments on
# M6), and a plan of raw tracks at 75% was full in its terms
# (runs/top_capacity.rst). Raw tracks a micron where no cells stand: M2
# less its rails 22.2, M4 20.8, M6 15.6.
set m6_share [expr {1.0 - [dict get $route_adjustments M6]}]
set wire_tracks_per_um [expr {0.75 * (22.2 + 20.8) + $m6_share * 15.6}]
set band_tracks [expr {$m6_share * $slice_band_height / $m6_pitch}]
set link_pins {cmb_* res_*}
set band_pins_of_slice {rsp_* tbl_* rst_n scan_* test_mode slice_id*}
set middle_wires [pin_wires $partition(u_slice1) $link_pins]
set north_band_wires [pin_wires $partition(u_slice1) $band_pins_of_slice]
set south_band_wires [pin_wires $partition(u_slice3) $band_pins_of_slice]
set south_wires [expr {[pin_wires $partition(u_slice3) $link_pins] + [port_wires {cpl2_*}]}]
set north_wires [port_wires {cpl0_*}]
puts [format "Top plan: middle channel %d, bands %d and %d, south margin %d, north margin %d wires" \
  $middle_wires $north_band_wires $south_band_wires $south_wires $north_wires]
foreach {region wires} [list "band of u_slice1" $north_band_wires "band of u_slice3" $south_band_wires] {
  if {$wires > $cut_fill * $band_tracks} {
    error [format "%s: %d wires on %.0f tracks, above %.0f%%" $region $wires $band_tracks [expr {100 * $cut_fill}]]
  }
}
set channel_rows [expr {int(floor($channel_width / $row_height + 1e-6))}]
set channel [expr {$channel_rows * $row_height}]
# The north row's south-edge pins reach both the middle channel and the band
# above them, so the two together carry its links, results, requester
# completions and table bus
set channel_need [expr {($middle_wires + $north_band_wires) / $cut_fill - $band_tracks}]
set channel_need [expr {$channel_need / $wire_tracks_per_um}]
if {$channel_need > $channel} {
  error [format "the middle channel needs %.2f um" $channel_need]
}

# Margins. Soft blockages keep cells out of the south margin, the middle
# channel and the strip above the combiner, so M2 counts there but for its
# rails (58.6 tracks a micron). The combiner stands into the north margin
# when it is taller than a slice, and the north-west slice's member
# completions pass above it.
set overhang [expr {max(0.0, $combiner_height - $slice_height)}]
set north_need [expr {$overhang + $macro_halo_y + $north_wires / $cut_fill / $wire_tracks_per_um}]
set south_need [expr {(($south_wires + $south_band_wires) / $cut_fill - $band_tracks) / $wire_tracks_per_um}]
# The south-west slice's requester completion pins stand on the west edge
# from the core's edge to 4 um above the south row, two tracks apart on M4
# and M6, so the south margin is at least as tall as they need
set south_pin_need [expr {2.0 * [llength [port_names {rsp2_*}]] / (1.0 / 0.048 + 1.0 / 0.064) + $core_margin - 4.0}]
puts [format "Top plan: south margin %.2f um for wires, %.2f um for the rsp2 pins" $south_need $south_pin_need]
set south_need [expr {max($south_need, $south_pin_need)}]
set north_rows [expr {int(ceil($north_need / $row_height - 1e-6))}]
set south_rows [expr {int(ceil($south_need / $row_height - 1e-6))}]
set cut_height [expr {2 * $slice_height + $channel + ($north_rows + $south_rows) * $row_height}]

# Die width from the columns: two slice columns, the centre column as wide as
# the combiner, their channels and a narrow east margin. The die is 2:1 and
# takes the larger of the two; the spare width goes to the west margin, for
# the west column's ingress, the requester completion stages and the APB
# block, and spare rows to the south margin.
set column_channel [expr {floor($channel_width / $site_width + 1e-6) * $site_width}]
set column_width [expr {2 * $slice_width + 2 * $column_channel + $combiner_width + $east_margin + $west_margin}]
set die_rows [expr {int(ceil(max($cut_height, $column_width / 2) / $row_height - 1e-6))}]
set die_height [expr {$die_rows * $row_height}]
set die_width [expr {2 * $die_height}]
set north_margin [expr {$north_rows * $row_height}]
set south_margin [expr {$die_height - 2 * $slice_height - $channel - $north_margin}]

set east_edge [expr {$die_width - $east_margin - $slice_width}]
set centre_east [expr {$east_edge - $column_channel}]
set centre_west [expr {$centre_east - $combiner_width}]
set west_column_east [expr {$centre_west - $column_channel}]
set west_edge [expr {floor(($west_column_east - $slice_width) / $site_width + 1e-6) * $site_width}]
set south_row $south_margin
set north_row [expr {$south_margin + $slice_height + $channel}]
set middle [expr {$north_row - $channel / 2}]
set combiner_x [expr {round($centre_west / $site_width) * $site_width}]
set combiner_y $north_row
set band_top [expr {[lindex $slice_bands end 1]}]

puts [format "Top outline: slice %.3f x %.3f um, combiner %.3f x %.3f um, free M6 %.2f um a slice" \
  $slice_width $slice_height $combiner_width $combiner_height $slice_band_height]
puts [format "Top outline: middle channel needs %.2f um of %.2f, north margin %.2f um, south margin %.2f um" \
  $channel_need $channel $north_need $south_need]
puts [format "Top outline: die %.3f x %.3f um, margins %.2f um south and %.2f um north, west margin %.3f um" \
  $die_width $die_height $south_margin $north_margin $west_edge]
puts [format "Top outline: columns at %.3f and %.3f um, combiner at (%.3f, %.3f)" \
  $west_edge $east_edge $combiner_x $combiner_y]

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

# Mostly wires: soft blockages keep the global placer's cells out of the
# south margin, the middle channel, the strip above the combiner and the east
# margin, where the plan counts M2 as free but for its rails. Repeaters and
# port buffers may still be legalized there.
set soft_boxes [list \
  [list 0 0 $die_width [expr {$south_row - $macro_halo_y}]] \
  [list 0 [expr {$south_row + $slice_height + $macro_halo_y}] $die_width [expr {$north_row - $macro_halo_y}]] \
  [list $combiner_x [expr {$combiner_y + $combiner_height}] [expr {$combiner_x + $combiner_width}] $die_height] \
  [list [expr {$east_edge + $slice_width}] 0 $die_width $die_height]]
foreach box $soft_boxes {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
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

# M5 closed over the spans of each partition's bands that its abstract
# leaves open (partition_abstract.tcl)
set m5 [$tech findLayer M5]
foreach name [array names partition] {
  set box [$partition($name) getBBox]
  foreach span $m5_open([[$partition($name) getMaster] getName]) {
    lassign $span low high
    odb::dbObstruction_create $block $m5 [$box xMin] [expr {[$box yMin] + round($low * $dbu)}] \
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

# Pins spread evenly over the tracks of their span, at least two tracks
# apart. Left to place_pins, a 332-pin link was packed into about 11 um next
# to the cells that it serves, and the detailed router's first pass left
# 2,000 to 4,000 markers at each such cluster. Pins that meet a partition pin
# on the same net are put in the order of those pins along their edge, so
# that the link's wires do not cross and the longest stays short.
proc partition_position {name} {
  set net [[$::block findBTerm $name] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [expr {[$box xMin] + [$box yMin]}]
      }
    }
  }
  return -1
}
proc spread_pins {names edge low high layers} {
  # Tracks of each layer in the span; each layer takes its share of the
  # pins and spreads them evenly over its own tracks, two or more apart
  set total 0
  foreach layer $layers {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set tracks [expr {$edge in {bottom top} ? [$grid getGridX] : [$grid getGridY]}]
    set in_span {}
    foreach position $tracks {
      if {$position >= round($low * $::dbu) && $position <= round($high * $::dbu)} {
        lappend in_span $position
      }
    }
    set layer_tracks($layer) $in_span
    incr total [llength $in_span]
  }
  set count [llength $names]
  if {2 * $count > $total} {
    error "$count pins for $total tracks on the $edge edge from $low to $high um, not two tracks apart"
  }
  set slots {}
  set left $count
  foreach layer $layers {
    set tracks $layer_tracks($layer)
    set share [expr {$layer eq [lindex $layers end] ? $left : min($left, int(round(double($count) * [llength $tracks] / $total)))}]
    set share [expr {min($share, [llength $tracks] / 2)}]
    set left [expr {$left - $share}]
    if {$share == 0} {
      continue
    }
    set step [expr {double([llength $tracks]) / $share}]
    for {set index 0} {$index < $share} {incr index} {
      lappend slots [list [lindex $tracks [expr {int(($index + 0.5) * $step)}]] $layer]
    }
  }
  if {$left > 0} {
    error "$left pins left over on the $edge edge from $low to $high um"
  }
  set slots [lsort -integer -index 0 $slots]
  set keyed {}
  foreach name $names {
    lappend keyed [list [partition_position $name] $name]
  }
  set names {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend names [lindex $pair 1]
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots $index] position layer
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

# Ingress rises in the west margin (west column) and in the east side of
# the open area (east column). The north-row slice of each column takes the
# pins nearest its slice, since its wires are the longest.
set west_half [expr {$west_edge / 2}]
spread_pins [port_names {req2_*}] bottom 0.5 [expr {$west_half - 0.25}] {M3 M5}
spread_pins [port_names {req0_*}] bottom [expr {$west_half + 0.25}] [expr {$west_edge - 0.5}] {M3 M5}
spread_pins [port_names {req1_*}] bottom [expr {$east_edge - 28}] [expr {$east_edge - 0.5}] {M3 M5}
spread_pins [port_names {req3_*}] bottom [expr {$east_edge - 56}] [expr {$east_edge - 28.5}] {M3 M5}

# Member completions of the west column: the south-west slice's at the
# height of the south-east slice's band, which they cross on M6, the
# north-west slice's above the north-east slice's own pins, rising in the
# east margin to the north margin. From the south margin's height, all 278
# wires of cpl2 ran in the margin under u_slice3 beside its own links and
# requester completions, and the band east of its requester completion pins
# carried no wire (runs/top_groute.rst).
lassign [pin_span $partition(u_slice1) cpl_* y] cpl1_low cpl1_high
lassign [pin_span $partition(u_slice3) cpl_* y] cpl3_low cpl3_high
spread_pins [port_names {cpl2_*}] right [expr {$south_row + 0.5}] [expr {$cpl3_low - 2}] {M4 M6}
spread_pins [port_names {cpl0_*}] right [expr {$cpl1_high + 2}] [expr {$die_height - $core_margin}] {M4 M6}

# Requester completions on the west edge: the south-west slice's in the
# south margin, the east column's at the heights of the west slices' bands,
# whose M6 they cross, and the north-west slice's just below the middle
# channel, through which it leaves
set channel_low [expr {$north_row - $channel}]
spread_pins [port_names {rsp2_*}] left $core_margin [expr {$south_row + 4.0}] {M4 M6}
spread_pins [port_names {rsp3_*}] left [expr {$south_row + 4.2}] [expr {$south_row + $band_top - 0.2}] {M4 M6}
spread_pins [port_names {rsp0_*}] left [expr {$channel_low - 30}] [expr {$north_row - 0.2}] {M4 M6}
spread_pins [port_names {rsp1_*}] left [expr {$north_row + 0.2}] [expr {$north_row + $band_top - 0.2}] {M4 M6}

# Other pins by interface, next to the partition pins they serve. The
# clock and reset enter at the south edge below the open area, about equally
# far from the five partitions' clock pins and the top's own registers.
set pin_hor_layers {M4 M6}
set pin_ver_layers {M3 M5 M7}
set open_middle [expr {($west_column_east + $east_edge) / 2}]
set_io_pin_constraint -pin_names [port_names {clk rst_n scan_* test_mode}] \
  -region bottom:[expr {$open_middle - 12}]-[expr {$open_middle + 12}]
set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn}] \
  -region left:[expr {$north_row + $band_top + 1}]-[expr {$die_height - $core_margin - 1}]
set_io_pin_constraint -pin_names [port_names cpl1_*] -region right:[expr {$cpl1_low - 1}]-[expr {$cpl1_high + 1}]
set_io_pin_constraint -pin_names [port_names cpl3_*] -region right:[expr {$cpl3_low - 1}]-[expr {$cpl3_high + 1}]
# Replica egress on the north edge above the north slice's own egress
# pins, each link spread evenly over that span: the north slice's on M3 and
# M5, the south slice's, which crosses the north slice on M7, on M7. Left
# to place_pins, the two links of a column were packed onto every second
# track of 20 to 30 um on M5 and M7, and the global route laid up to 30
# guides a gcell on M6 along the north edge to fan them out, the largest
# share of its M6 overflow. Trial global routes of the placed top (15
# iterations): 363 overflow with the links spread; 450 with the north
# slice's ports straight above its pins on M5 instead (runs/top_groute.rst).
foreach {north south slice} {rep0_* rep2_* u_slice0 rep1_* rep3_* u_slice1} {
  lassign [pin_span $partition($slice) rep_* x] low high
  spread_pins [port_names $north] top [expr {$low - 1}] [expr {$high + 1}] {M3 M5}
  spread_pins [port_names $south] top [expr {$low - 1}] [expr {$high + 1}] {M7}
}

# Register stages at their sites, as placement regions that their flops
# must keep to; the logic between them and any repeater is placed freely
# Flops on a net, directly or behind one inverter or buffer (a DFFHQNx1
# output and every flop input that meets a port goes through an inverter)
proc flops_near {net} {
  set flops {}
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match INV* [$master getName]] || [string match BUF* [$master getName]]} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  foreach near [lsort -unique $nets] {
    foreach iterm [$near getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::scan_flop} {
        lappend flops [$iterm getInst]
      }
    }
  }
  return $flops
}
proc stage_flops {inst patterns} {
  set flops {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [$iterm getNet] ne "NULL"} {
        lappend flops {*}[flops_near [$iterm getNet]]
        break
      }
    }
  }
  return $flops
}
proc port_flops {patterns} {
  set flops {}
  foreach name [port_names $patterns] {
    set net [[$::block findBTerm $name] getNet]
    if {$net ne "NULL"} {
      lappend flops {*}[flops_near $net]
    }
  }
  return $flops
}
# The global placer's regions failed here (GPL-0305, with a negative
# utilization for every region), so a stage's flops are placed at its site
# by this script once the taps are in, on free sites of every second column
# of flop widths, and fixed there; the placer then puts the stage's other
# cells and the repeaters around them
set stage_sites {}
# A stage's rows are filled from the edge of its site that faces its wires
# (from = bottom or top)
proc stage_region {name flops box {from bottom}} {
  if {![llength $flops]} {
    error "stage $name has no flops"
  }
  lappend ::stage_sites [list $name [lsort -unique $flops] $box $from]
}
proc place_stage_sites {} {
  set site [expr {round($::site_width * $::dbu)}]
  foreach stage $::stage_sites {
    lassign $stage name flops box from
    lassign $box x0 y0 x1 y1
    set low_x [expr {round($x0 * $::dbu)}]
    set high_x [expr {round($x1 * $::dbu)}]
    set left $flops
    set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$::block getRows]]
    if {$from eq "top"} {
      set rows [lreverse $rows]
    }
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$row_box yMin] < round($y0 * $::dbu) || [$row_box yMax] > round($y1 * $::dbu)} {
        continue
      }
      # Cells already in the row: taps, end caps, ties
      set taken {}
      foreach inst [$::block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock] \
            && [$inst_box yMin] == [$row_box yMin]} {
          lappend taken [list [$inst_box xMin] [$inst_box xMax]]
        }
      }
      set x [expr {max($low_x, [$row_box xMin])}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
      while {[llength $left] && $x < min($high_x, [$row_box xMax])} {
        set flop [lindex $left 0]
        set width [[$flop getMaster] getWidth]
        set end [expr {$x + $width}]
        set clear [expr {$end <= min($high_x, [$row_box xMax])}]
        foreach span $taken {
          if {[lindex $span 0] < $end && [lindex $span 1] > $x} {
            set clear 0
          }
        }
        if {$clear} {
          $flop setOrient [$row getOrient]
          $flop setLocation $x [$row_box yMin]
          $flop setPlacementStatus FIRM
          set left [lrange $left 1 end]
          set x [expr {$x + 2 * $width}]
        } else {
          set x [expr {$x + $site}]
        }
      }
    }
    if {[llength $left]} {
      error "stage $name: [llength $left] of [llength $flops] flops find no room at its site"
    }
    puts [format "Stage %s: %d flops fixed in (%.2f %.2f) to (%.2f %.2f)" $name [llength $flops] $x0 $y0 $x1 $y1]
  }
}

# Requester completion stages of the east column in the west margin, at
# the height of the band that their wires cross
foreach {stage slice port row} [list u_rsp_stage1 u_slice1 rsp1_* $north_row u_rsp_stage3 u_slice3 rsp3_* $south_row] {
  set flops [concat [stage_flops $partition($slice) {rsp_*}] [port_flops $port]]
  stage_region $stage $flops [list [expr {$core_margin + 2}] [expr {$row + 0.5}] [expr {$west_edge - 2}] [expr {$row + $band_top}]]
}

# Link and result stages: the north row's in the middle channel under the
# combiner's pins, filled from the channel's top, so that their wires to the
# north slices run west and east in the channel; the south row's at the
# bottom of the open area, halfway between their slices and the combiner.
# In the open area below the channel, the north stages' wires to the slices
# took the L across the south slices (runs/top_replan.rst).
set top_low [expr {$north_row - $channel + 0.5}]
set top_high [expr {$north_row - 0.5}]
set bottom_low [expr {$south_row + 0.5}]
set bottom_high [expr {$south_row + 40}]
foreach k {0 1 2 3} {
  set flops [concat [stage_flops $partition(u_slice$k) {cmb_*}] [stage_flops $partition(u_combiner) "ld${k}_*"]]
  lassign [pin_span $partition(u_combiner) "ld${k}_*" x] low high
  if {$k < 2} {
    stage_region u_link$k $flops [list [expr {$low - 4}] $top_low [expr {$high + 4}] $top_high] top
  } else {
    stage_region u_link$k $flops [list [expr {$low - 4}] $bottom_low [expr {$high + 4}] $bottom_high]
  }
}
lassign [pin_span $partition(u_combiner) "res_*" x] low high
set flops [concat [stage_flops $partition(u_slice0) {res_*}] [stage_flops $partition(u_slice1) {res_*}]]
stage_region u_result_north $flops [list [expr {$low - 4}] $top_low [expr {$high + 4}] $top_high] top
set flops [concat [stage_flops $partition(u_slice2) {res_*}] [stage_flops $partition(u_slice3) {res_*}]]
stage_region u_result_south $flops [list [expr {$low - 4}] $bottom_low [expr {$high + 4}] $bottom_high]
