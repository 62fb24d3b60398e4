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

# The level's soft blockages take placement_blockage_density of cells in the
# global placer. Fully closed, the south margin and the middle channel sent
# the buffers of the wires that leave the slices' south edges into the
# vertical channels at the partitions' corners and as far as the west margin.
if {[info exists placement_blockage_density]} {
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      $blockage setMaxDensity $placement_blockage_density
    }
  }
}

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

# Repeaters at planned sites
#
# The resizer buffers every wire longer than about 151 um, and a slice is
# 157 um wide, so a wire that crosses a slice in its band took a buffer whose
# place lay over the slice. Placement pushed those buffers into the channels
# at the partitions' corners or as far as the west margin, and their wires
# overflowed there. Each group that crosses a partition gets a repeater for
# every wire at fixed sites in the channels and margins instead, and the wire
# across the partition is kept from the resizer (dont_touch), since no cell
# can stand over it. A group's repeaters are set in the order of its pins,
# so that its wires do not cross.

# Placed cells of each row, as spans
proc row_spans {} {
  set spans {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

# Free x for a cell of this width in a row, nearest to x and inside the box
proc free_x {spans row_y x width low high} {
  set site [expr {round($::site_width * $::dbu)}]
  set taken [expr {[dict exists $spans $row_y] ? [dict get $spans $row_y] : {}}]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      if {$candidate < $low || $candidate + $width > $high} {
        continue
      }
      set clear 1
      foreach span $taken {
        if {[lindex $span 0] < $candidate + $width + $site && [lindex $span 1] + $site > $candidate} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}

# The partition pin or port at end A of a net, and the other terms
proc net_end {net inst_name pattern} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $inst_name && [string match $pattern [[$iterm getMTerm] getName]]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {$inst_name eq "" && [string match $pattern [$bterm getName]]} {
      return $bterm
    }
  }
  return ""
}

proc place_repeaters {name end_inst end_pattern far_inst boxes kept master {limit 0}} {
  set block $::block
  set buffer_master [[ord::get_db] findMaster $master]
  # Each site leaves room for the largest buffer, since repair may size a
  # repeater up and legalization does not move a fixed cell: a BUFx8 sized
  # to BUFx10 overlapped its neighbour and failed the placement check
  set width [expr {max([$buffer_master getWidth], [[[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] getWidth])}]
  set axis [expr {$end_inst eq "" ? "y" : "x"}]

  # Two-ended wires of the group: end A on the pin or port, every other
  # term beyond the crossing, and no tie cell
  set wires {}
  if {$end_inst eq ""} {
    set terms {}
    foreach bterm [$block getBTerms] {
      if {[string match $end_pattern [$bterm getName]]} {
        lappend terms $bterm
      }
    }
  } else {
    set terms {}
    foreach iterm [[$block findInst $end_inst] getITerms] {
      if {[string match $end_pattern [[$iterm getMTerm] getName]]} {
        lappend terms $iterm
      }
    }
  }
  foreach term $terms {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set others 0
    set usable 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $term} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match *_repeater* [$inst getName]]} {
        set usable 0
      }
      if {[string match TIE* [[$inst getMaster] getName]]} {
        set usable 0
      }
      if {$far_inst ne "" && [$inst getName] ne $far_inst && [[$inst getMaster] isBlock]} {
        set usable 0
      }
      incr others
    }
    incr others [expr {[llength [$net getBTerms]] - ($end_inst eq "" ? 1 : 0)}]
    if {!$usable || $others == 0} {
      continue
    }
    set box [$term getBBox]
    set position [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    lappend wires [list $position $term $net]
  }
  # A group may be split: the first limit wires in pin order take these
  # boxes, and a later call takes the rest
  set wires [lsort -integer -index 0 $wires]
  if {$limit > 0} {
    set wires [lrange $wires 0 [expr {$limit - 1}]]
  }
  set count [llength $wires]
  if {!$count} {
    error "repeaters $name: no wire of the group"
  }

  # Sites: each box filled row by row from the bottom in pin order, the
  # repeaters of a row spread evenly over its width
  set spans [row_spans]
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
  set sites {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set low [expr {round($x0 * $::dbu)}]
    set high [expr {round($x1 * $::dbu)}]
    set box_rows {}
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= round($y0 * $::dbu) && [$row_box yMax] <= round($y1 * $::dbu) \
          && [$row_box xMin] <= $low && [$row_box xMax] >= $high} {
        lappend box_rows $row
      }
    }
    if {![llength $box_rows]} {
      error "repeaters $name: no row inside ($x0 $y0) to ($x1 $y1)"
    }
    set per_row [expr {int(ceil(double($count) / [llength $box_rows]))}]
    set box_sites {}
    for {set index 0} {$index < $count} {incr index} {
      set row [lindex $box_rows [expr {$index / $per_row}]]
      set row_box [$row getBBox]
      set slot [expr {$index % $per_row}]
      set x [expr {$low + round(($slot + 0.5) * ($high - $low - $width) / double($per_row))}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / round($::site_width * $::dbu)) * round($::site_width * $::dbu)}]
      set x [free_x $spans [$row_box yMin] $x $width $low $high]
      if {$x eq ""} {
        error "repeaters $name: no room in row [expr {[$row_box yMin] / double($::dbu)}] of ($x0 $y0) to ($x1 $y1)"
      }
      dict lappend spans [$row_box yMin] [list $x [expr {$x + $width}]]
      lappend box_sites [list $x [$row_box yMin] [$row getOrient]]
    }
    lappend sites $box_sites
  }

  # Chain of each wire from end A through the boxes in order: chain net k
  # runs from box k - 1 to box k. When end A drives, it keeps the original
  # net and the repeaters face away from it; when it is a load, it moves to
  # a new first net and the driver keeps the original net at the far end.
  set kept_count 0
  set stages [llength $boxes]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $wires $index] position term net
    if {[string match "*dbBTerm*" $term]} {
      set a_drives [expr {[$term getIoType] eq "INPUT"}]
    } else {
      set a_drives [expr {[$term getIoType] eq "OUTPUT"}]
    }
    set new_nets {}
    for {set stage 0} {$stage < $stages} {incr stage} {
      lappend new_nets [odb::dbNet_create $block "${name}_wire${stage}_$index"]
    }
    if {$a_drives} {
      set chain [concat [list $net] $new_nets]
      foreach iterm [$net getITerms] {
        if {$iterm ne $term} {
          $iterm disconnect
          $iterm connect [lindex $chain end]
        }
      }
      foreach bterm [$net getBTerms] {
        if {$bterm ne $term} {
          $bterm disconnect
          $bterm connect [lindex $chain end]
        }
      }
    } else {
      set chain [concat $new_nets [list $net]]
      $term disconnect
      $term connect [lindex $chain 0]
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $buffer_master "${name}_repeater${stage}_$index"]
      lassign [lindex $sites $stage $index] x y orient
      $buffer setOrient $orient
      $buffer setLocation $x $y
      $buffer setPlacementStatus FIRM
      if {$a_drives} {
        [$buffer findITerm A] connect [lindex $chain $stage]
        [$buffer findITerm Y] connect [lindex $chain [expr {$stage + 1}]]
      } else {
        [$buffer findITerm A] connect [lindex $chain [expr {$stage + 1}]]
        [$buffer findITerm Y] connect [lindex $chain $stage]
      }
    }
    foreach segment $kept {
      [lindex $chain $segment] setDoNotTouch 1
      incr kept_count
    }
  }
  puts [format "Repeaters %s: %d wires, %d repeaters in %d boxes, %d wires kept from the resizer" \
    $name $count [expr {$count * [llength $boxes]}] [llength $boxes] $kept_count]
}

# Channels beside the combiner and the open area, inside the keep-outs
proc channel_x {west east} {
  set low [expr {[[$::partition($west) getBBox] xMax] / double($::dbu) + $::macro_halo_x + 0.2}]
  set high [expr {[[$::partition($east) getBBox] xMin] / double($::dbu) - $::macro_halo_x - 0.2}]
  return [list $low $high]
}
set north_y [expr {[[$partition(u_combiner) getBBox] yMin] / double($dbu)}]
set south_y [expr {[[$partition(u_slice2) getBBox] yMin] / double($dbu)}]
lassign [channel_x u_slice0 u_combiner] west_low west_high
lassign [channel_x u_combiner u_slice1] east_low east_high
set repeater_master BUFx8_ASAP7_75t_L

# Requester completions of the east column, in two halves. The first
# leaves the slice's band into the channel east of the combiner, crosses the
# combiner's band and the band of u_slice0 and enters the west margin beside
# its stage. The second leaves the slice's pins into the middle channel,
# runs under the combiner to the channel west of it, rises there and crosses
# above u_slice0 in the north margin, then falls in the west margin to the
# stage. A band takes about 200 wires in the global router (a third of its
# M6 tracks), so the 275 wires did not fit through one. A wire kept from the
# resizer runs between two repeaters alone: on the stage's own nets, with
# their many loads, the resizer's load splitting stopped global placement
# (RSZ-3006).
set west_margin_high [expr {[[$partition(u_slice0) getBBox] xMin] / double($dbu) - $macro_halo_x - 0.2}]
set slice_top [expr {[[$partition(u_slice0) getBBox] yMax] / double($dbu)}]
set channel_low [expr {$north_y - $channel_width + $macro_halo_y + 0.3}]
set channel_high [expr {$north_y - $macro_halo_y - 0.3}]
set north_low [expr {$slice_top + $macro_halo_y + 0.3}]
lassign [pin_span $partition(u_slice1) rsp_* x] rsp_low rsp_high
lassign [pin_span $partition(u_combiner) ld1_* x] gap_high
set gap_low [expr {[lindex [pin_span $partition(u_combiner) res_* x] 1] + 4.5}]
set gap_high [expr {$gap_high - 4.5}]
place_repeaters rsp1a u_slice1 rsp_* "" [list \
  [list $east_low [expr {$north_y + 1}] $east_high [expr {$north_y + 25}]] \
  [list $west_low [expr {$north_y + 1}] $west_high [expr {$north_y + 25}]] \
  [list [expr {$west_margin_high - 8}] [expr {$north_y + 10}] $west_margin_high [expr {$north_y + 36}]]] {2} \
  $repeater_master 138
place_repeaters rsp1b u_slice1 rsp_* "" [list \
  [list [expr {$rsp_low - 4}] $channel_low [expr {$rsp_high + 4}] $channel_high] \
  [list $gap_low $channel_low $gap_high $channel_high] \
  [list $west_low [expr {$north_y + 1}] $west_high [expr {$north_y + 25}]] \
  [list [expr {$west_high - 12}] $north_low $west_high [expr {$north_low + 11}]] \
  [list [expr {$west_margin_high - 18}] $north_low $west_margin_high [expr {$north_low + 11}]]] {4} \
  $repeater_master
# Those of the south row run in the south margin and the open area, where the
# resizer may buffer them, and cross the band of u_slice2
place_repeaters rsp3 u_slice3 rsp_* "" [list \
  [list $west_low [expr {$south_y + 1}] $west_high [expr {$south_y + 37}]] \
  [list [expr {$west_margin_high - 8}] [expr {$south_y + 10}] $west_margin_high [expr {$south_y + 36}]]] {1} $repeater_master

# Member completions of both west slices run in margins and channels all the
# way, so their repeaters stand less than the resizer's longest wire apart
# and none of their wires is kept from it: the resizer may still size,
# buffer and repair them. Kept across 150 um or more, such wires were laid
# on M2 and M3 by the global router and took up to 222 ps. Left to the
# placer, the buffers of cpl0 drove up to 450 um of routed wire (-0.310 ns
# at global route).
#
# cpl0: the north margin above both ends of u_slice1 and above the
# combiner, then the channel west of the combiner beside the slice's pins
set east_edge_x [expr {[[$partition(u_slice3) getBBox] xMax] / double($dbu)}]
set combiner_top [expr {[[$partition(u_combiner) getBBox] yMax] / double($dbu)}]
set combiner_middle [expr {([[$partition(u_combiner) getBBox] xMin] + [[$partition(u_combiner) getBBox] xMax]) / 2.0 / $dbu}]
place_repeaters cpl0 "" cpl0_* u_slice0 [list \
  [list [expr {$east_edge_x - 27}] $north_low [expr {$east_edge_x - 2}] [expr {$north_low + 18}]] \
  [list [expr {$east_low + 16}] $north_low [expr {$east_low + 46}] [expr {$north_low + 18}]] \
  [list [expr {$combiner_middle - 25}] [expr {$combiner_top + $macro_halo_y + 0.3}] [expr {$combiner_middle + 15}] [expr {$die_height - $core_margin - 0.3}]] \
  [list $west_low [expr {$north_y + 82}] $west_high [expr {$north_y + 104}]]] {} \
  $repeater_master

# cpl2: the port's wire crosses the band of u_slice3 on M6 to the open area
# east of u_link3, kept from the resizer, whose buffers would be legalized
# into the south margin; then beside the slice's pins. Repeaters in the
# south margin under u_slice3 drew every wire of the link into it.
set open_east [expr {[[$partition(u_slice3) getBBox] xMin] / double($dbu) - $macro_halo_x - 0.2}]
set link3_east [expr {[lindex [pin_span $partition(u_combiner) ld3_* x] 1] + 5}]
set south_high [expr {$south_y - $macro_halo_y - 0.3}]
place_repeaters cpl2 "" cpl2_* u_slice2 [list \
  [list $link3_east [expr {$south_y + 1}] $open_east [expr {$south_y + 37}]] \
  [list [expr {$west_high + 10}] [expr {$south_y + 41}] [expr {$west_high + 24}] [expr {$south_y + 69}]]] {0} \
  $repeater_master

# Requester completions of the west column: one repeater for each wire in
# the west margin where the middle channel (u_slice0) or the south margin
# (u_slice2) meets it. Between a slice's M5 pins and the M4 and M6 ports the
# global router laid the channel's run on M4 and M6, which cost the fewest
# vias, and left M2 with 4 or 5 of its 11 tracks a gcell: 1,421 guides of
# rsp0 on M6 over 9 a gcell at the channel's west end (x 53 to 80 um), the
# largest share of the stage's M6 overflow (runs/top_groute.rst). From an M5
# pin to a cell pin M2 costs no more vias than M4.
set channel_rsp_low [expr {$north_y - $channel_width + $macro_halo_y + 0.3}]
place_repeaters rsp0 u_slice0 rsp_* "" [list \
  [list [expr {$west_margin_high - 22}] $channel_rsp_low $west_margin_high [expr {$north_y - $macro_halo_y - 0.3}]]] {} \
  $repeater_master
place_repeaters rsp2 u_slice2 rsp_* "" [list \
  [list [expr {$west_margin_high - 16}] [expr {$core_margin + 0.3}] $west_margin_high $south_high]] {} \
  $repeater_master

global_connect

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
