# ECO round on the routed database: a late change where one is given, timing
# repair against extracted parasitics, then legalization and routing of
# what changed
source [file join [file dirname [info script]] after_place.tcl]
source [file join $flow_dir scripts mend_hold.tcl]
source [file join $flow_dir scripts eco_patch.tcl]
set started [clock seconds]
set source_stage [expr {[info exists ::env(ECO_SOURCE_STAGE)] ? $::env(ECO_SOURCE_STAGE) : "5_route"}]
set parasitics [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : ""}]
set stop_before_route [expr {[info exists ::env(ECO_STOP_BEFORE_DROUTE)] && $::env(ECO_STOP_BEFORE_DROUTE)}]
# A second round (ECO_OUTPUT=5_3_eco) starts from the first round's database
# and parasitics and writes its own
set output_stage [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_2_eco"}]

# Extracted parasitics, read for each corner as sign-off reads them. They
# are extracted in a session of their own before this one loads the
# database, because extract_parasitics drops the router's patches from the
# database that it runs on, and the detailed router then found markers all
# over the block. ECO_SPEF names a SPEF that is already there instead, or
# is placement for a database that has no detailed route yet.
if {$parasitics eq ""} {
  set parasitics [file join $build_dir ${output_stage}_before.spef]
  set extraction [file join $build_dir ${output_stage}_extract.tcl]
  set script [open $extraction w]
  puts $script [list read_db [file join $build_dir $source_stage.odb]]
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]]
  puts $script [list write_spef $parasitics]
  close $script
  exec [info nameofexecutable] -no_init -exit $extraction >@ stdout 2>@ stderr
}

load_built_stage $source_stage
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers

# A net that carries a port's name but is no longer the port's net (a scan
# output gated or buffered after the tree) is renamed, as the final stage
# does, or the netlist that the patch compares would join the two
foreach bterm [$block getBTerms] {
  set stale [$block findNet [$bterm getName]]
  if {$stale ne "NULL" && $stale ne [$bterm getNet]} {
    $stale rename "[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]inner"
    puts "Net [$bterm getName] renamed to [$stale getName]"
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Total overflow in the global router's last congestion report, or -1
# where it printed none
proc route_overflow {log} {
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log]
  if {![llength $totals]} {
    return -1
  }
  return [lindex $totals end]
}

# Each net's pins with their cells' masters and places, to find the nets
# that the ECO changes
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [$inst getOrient] [[$inst getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set nets_before [net_signatures]
set insts_before {}
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    dict lappend pins_before [$bterm getName] [[$bpin getBBox] ll] [[$bpin getBBox] ur]
  }
}

# Global routing as the global route stage sets it up
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
if {[info exists route_adjustments]} {
  foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}
set iterations [expr {[info exists route_congestion_iterations] ? $route_congestion_iterations : 50}]
set allow [expr {[info exists route_allow_congestion] && $route_allow_congestion ? "-allow_congestion" : ""}]
# Congestion is judged once, at the end of the incremental route. The
# resizer's own updates of the global route in between stopped the first
# late change's hold repair (GRT-0232) on the slice.
global_route -start_incremental -allow_congestion

# The late change (ECO_NAME, with the flow's synthesis of its patched
# sources in ECO_NETLIST). It goes in ahead of any parasitics, since repair
# stops (EST-0104) on nets that were changed after an estimate and outside
# its own incremental update.
set eco_counts {}
if {[info exists ::env(ECO_NAME)] && $::env(ECO_NAME) ne ""} {
  set eco_counts [eco_patch $::env(ECO_NAME) $::env(ECO_NETLIST)]
  file copy -force $::env(ECO_NETLIST) [file join $build_dir 1_synth.v]
}

# An output port driven straight from logic gets a buffer, as sign-off asks
# (the scan output's test-mode gate drives its port). This comes ahead of
# the parasitics too, for the same reason as the patch. Tie cells of the
# constant outputs stay as they are.
if {![info exists ::env(ECO_NAME)] || $::env(ECO_NAME) eq ""} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set driver_master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && ![string match BUF* $driver_master] && ![string match TIE* $driver_master]} {
        # By hand: insert_buffer stopped in the detailed placer (signal 8
        # in pointOffMacro) on the routed combiner
        set driver [$iterm getInst]
        set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_port_$name]
        set inner [odb::dbNet_create $block eco_port_${name}_in]
        $iterm disconnect
        $iterm connect $inner
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        puts "ECO: buffer on output [$bterm getName], driven by [$driver getName]"
      }
    }
  }
}

# Extracted parasitics for every net of the database; the nets that the
# patch made get estimates from placement. read_spef -name would leave the
# corners without any parasitics in this OpenSTA, and repair then saw no
# wires at all.
estimate_parasitics -placement
if {$parasitics ne "placement"} {
  foreach corner $corner_names {
    read_spef -corner $corner $parasitics
  }
}
write_timing_reports ${output_stage}_before
set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "ECO before repair: setup WNS %.3f ns, hold WNS %.3f ns" $setup_before $hold_before]

# Second round: a net of 16 loads or more whose wire to a load on a failing
# setup path takes over 100 ps at SS gets a buffer for its far loads, at
# their centroid. Repair only sizes, and on the slice the rsp_ready fanout
# (a BUFx12f at one end of a 55 um row of 53 loads) kept 215 ps of wire
# delay through two rounds of sizing and a full reroute; split in a scratch
# session, the slice went from -0.044 ns to -0.012 ns. The cells are made
# in odb, since insert_buffer stops in the detailed placer (pointOffMacro).
# A level that sets eco_split_first_round splits in the first round too,
# on paths with less slack than the repair margin, since that round lays
# every wire again anyway: the slice's rsp_ready fanout had 163 ps of wire
# at the detailed route with 2 ps of slack, and -0.044 ns after the first
# round's reroute.
# A level that sets eco_first_round_margin repairs the first round to that
# margin (ps) instead of eco_setup_margin, and splits on paths within it:
# the slice's first round repaired to +0.009 ns and its full reroute took
# it to -0.004 ns.
# A level that clears eco_split_later_rounds splits in the first round
# only: on the combiner a split buffer of the second round was legalized
# among four scan flops, and two M2 shorts at one of its loads stood
# through every clean-up of the partial route (runs/eco_stage.rst).
if {$output_stage eq "5_2_eco" && [info exists eco_first_round_margin]} {
  set eco_setup_margin $eco_first_round_margin
}
set split_later [expr {![info exists eco_split_later_rounds] || $eco_split_later_rounds}]
set split_nets {}
set split_margin_ps 0
if {$output_stage eq "5_2_eco" && [info exists eco_split_first_round] && $eco_split_first_round} {
  set split_margin_ps [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 10}]
}
if {($output_stage ne "5_2_eco" && $split_later && $setup_before < 0) ||
    ($split_margin_ps > 0 && $setup_before * 1e3 < $split_margin_ps)} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$split_margin_ps * 1e-12}]]] {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input"} {
        lassign $previous previous_pin previous_arrival
        set net [sta::sta_to_db_net [$pin net]]
        if {$net ne "NULL" && [llength [$net getITerms]] > 16 && ($arrival - $previous_arrival) * 1e12 > 100 &&
            [get_property $previous_pin direction] eq "output"} {
          dict set split_nets [$net getName] $net
        }
      }
      set previous [list $pin $arrival]
    }
  }
}
set split_master [$db findMaster BUFx12f_ASAP7_75t_SL]
dict for {name net} $split_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x0 y0
  set reach 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {$iterm ne $driver && abs($x - $x0) + abs($y - $y0) > $reach / 2} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] < 2} {
    continue
  }
  set pins [llength [$net getITerms]]
  set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
  set buffer [odb::dbInst_create $block $split_master eco_split_$suffix]
  set far_net [odb::dbNet_create $block eco_split_${suffix}_far]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts "ECO: $name split, [llength $far] of its $pins pins on [$far_net getName]"
}
if {[dict size $split_nets]} {
  global_connect
  # The split nets keep their extracted wires, with the far pins' branches,
  # until the route below; the new nets are estimated from placement
  estimate_parasitics -placement
  foreach corner $corner_names {
    read_spef -corner $corner $parasitics
  }
  puts [format "ECO after splitting: setup WNS %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
}
dict set eco_counts split_nets [dict size $split_nets]

# SRAMs and the clock tree are frozen: repair leaves them alone
set frozen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set output [output_net $inst]
  if {[$master isBlock] || ($output ne "" && [$output getSigType] eq "CLOCK")} {
    lappend frozen $inst
  }
}
# Slew and capacitance on the extracted wires. Its new nets take estimates
# from placement: from their global routes, rebuilt from the routed
# database, it stopped on the combiner at a net whose route reached only one
# of its pins (RSZ-0074).
# A margin on slew and capacitance, for the same reason as the setup margin.
# It runs before the tree's cells are marked, since it leaves clock nets
# alone anyway and must be free to buffer a gate's enable: kept, the
# combiner's 46 um enable net from an INVx1 stayed at 340 ps.
if {![info exists ::env(ECO_NAME)] || $::env(ECO_NAME) eq ""} {
  repair_design -slew_margin 10 -cap_margin 10
}

# Only the tree's cells are marked: a marked SRAM refuses a buffer ahead of
# its inputs (RSZ-3006 on the combiner's bank write data). The stage counts
# below the frozen cells that changed or moved but does not stop on them:
# the late changes' sign-off holds them ([frozen] placement and clock_tree)
foreach inst $frozen {
  if {![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
}
puts "ECO: [llength $frozen] SRAMs and clock tree cells kept as they are"
# Nets into the tree's cells (clock gates' enables and test enables) are
# kept too, for timing repair: a buffer ahead of a marked pin stops it
# (RSZ-3006)
set frozen_inputs {}
foreach inst $frozen {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK" && ![$net isSpecial]} {
      dict set frozen_inputs [$net getName] $net
    }
  }
}
dict for {name net} $frozen_inputs {
  $net setDoNotTouch 1
}
puts "ECO: [dict size $frozen_inputs] nets into clock tree cells kept as they are"

# Nets that repair changes are estimated from their global route, the
# others keep their extracted parasitics
if {$parasitics ne "placement"} {
  est::set_parasitics_src detailed_routing
}

# Setup on the worst paths, then hold. Buffers in place stay, since a
# later ECO's frozen placement counts a removed cell as moved. Setup repair
# inserts no buffers: on the slice its buffering stopped at a net whose
# global route, rebuilt from the routed database, reached only one of its
# two pins (RSZ-0074).
# Setup repair keeps a margin of eco_setup_margin ps, since the detailed
# route below lays every wire again and moves slack by a few ps either way
set eco_setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 10}]
repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_buffering -repair_tns 0 -max_iterations 200 \
  -setup_margin $eco_setup_margin
repair_hold
mend_hold 2 0
set setup_repaired [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_repaired [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "ECO after repair: setup WNS %.3f ns, hold WNS %.3f ns" $setup_repaired $hold_repaired]

# New cells by where they came from, and resized ones
set classes {}
set resized {}
set new_places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} {
    if {[string match holdmend_* $name]} {
      dict lappend classes "hold mend" $inst
    } elseif {[string match hold* $name]} {
      dict lappend classes "hold repair" $inst
    } elseif {[info exists ::env(ECO_NAME)] && [string match $::env(ECO_NAME)_* $name] || [string match *_reg $name]} {
      dict lappend classes "late change" $inst
    } else {
      dict lappend classes "setup repair" $inst
    }
    dict set new_places $name [list [$inst getLocation] [$inst getOrient]]
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $insts_before $name] 0]} {
    dict set resized $name 1
  }
}
set removed 0
foreach name [dict keys $insts_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name] && ![dict exists $resized $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A site of padding each side of the new cells, so that they do not take
# the access points of the pins beside them (DRT-1231 on the slice)
set new_names {}
foreach inst [$block getInsts] {
  if {![dict exists $insts_before [$inst getName]]} {
    lappend new_names [$inst getName]
  }
}
if {[llength $new_names]} {
  set_placement_padding -instances [get_cells $new_names] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $frozen {
  $inst setDoNotTouch 0
}
dict for {name net} $frozen_inputs {
  $net setDoNotTouch 0
}

# Added and moved instances by class. A cell that was there before has
# moved when its place or orientation differs from the stage's start; a
# new one when legalization took it from where repair or the patch put it.
set moved_before 0
set moved_resized 0
set moved_frozen 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} {
    continue
  }
  lassign [dict get $insts_before $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved_before
    if {[dict exists $resized $name]} {
      incr moved_resized
    }
  }
}
foreach inst $frozen {
  if {![dict exists $insts_before [$inst getName]]} {
    continue
  }
  lassign [dict get $insts_before [$inst getName]] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    incr moved_frozen
  }
}
set moved_pins 0
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    lappend shapes [[$bpin getBBox] ll] [[$bpin getBBox] ur]
  }
  if {![dict exists $pins_before [$bterm getName]] || [dict get $pins_before [$bterm getName]] ne $shapes} {
    incr moved_pins
  }
}
set added_total 0
foreach class {"late change" "setup repair" "hold repair" "hold mend"} {
  set added 0
  set legalized 0
  if {[dict exists $classes $class]} {
    foreach inst [dict get $classes $class] {
      incr added
      if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $new_places [$inst getName]]} {
        incr legalized
      }
    }
  }
  puts [format "ECO %s: %d instances added, %d moved by legalization" $class $added $legalized]
  dict set eco_counts "added_[string map {{ } _} $class]" $added
  incr added_total $added
}
# Placed cells as sign-off counts them, without SRAMs, taps and fill
set placed 0
dict for {name item} $insts_before {
  set master [$db findMaster [lindex $item 0]]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    incr placed
  }
}
puts [format "ECO resized: %d instances, %d of them moved" [dict size $resized] $moved_resized]
puts [format "ECO unchanged: %d instances moved" [expr {$moved_before - $moved_resized}]]
puts [format "ECO removed: %d instances" $removed]
puts [format "ECO moved: %d of %d placed instances (%.2f%%)" $moved_before $placed [expr {100.0 * $moved_before / $placed}]]
puts "ECO frozen: $moved_frozen SRAMs and clock tree cells changed or moved, $moved_pins pins moved"
dict set eco_counts cells_added $added_total
dict set eco_counts resized [dict size $resized]
dict set eco_counts removed $removed
dict set eco_counts moved $moved_before
dict set eco_counts moved_pct [format %.2f [expr {100.0 * $moved_before / $placed}]]
dict set eco_counts frozen_changed $moved_frozen
dict set eco_counts pins_moved $moved_pins
dict set eco_counts setup_before_ns [format %.3f $setup_before]
dict set eco_counts hold_before_ns [format %.3f $hold_before]
dict set eco_counts setup_repaired_ns [format %.3f $setup_repaired]
dict set eco_counts hold_repaired_ns [format %.3f $hold_repaired]
if {$moved_frozen || $moved_pins} {
  error "the ECO changed $moved_frozen frozen cells and moved $moved_pins pins"
}

# Nets whose pins changed or moved lose their wires
set nets_after [net_signatures]
set rerouted 0
set rerouted_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name])} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
  lappend rerouted_nets $net
}
puts "ECO: $rerouted nets to route again"

# Nothing to change: the source database and its parasitics stand as the
# stage's result
if {$rerouted == 0 && $added_total == 0 && [dict size $resized] == 0 && !$stop_before_route} {
  if {$parasitics ne "placement"} {
    file copy -force $parasitics [file join $build_dir $output_stage.spef]
  }
  write_timing_reports $output_stage
  write_summary $output_stage [dict merge $eco_counts [list unchanged 1 \
    minutes [expr {([clock seconds] - $started) / 60}]]]
  file copy -force [file join $build_dir $source_stage.odb] [file join $build_dir $output_stage.odb]
  puts "ECO: nothing to change, $source_stage.odb stands as $output_stage.odb"
  exit
}

# Verbose, so that the router prints its congestion report
utl::teeStringBegin
# The incremental route keeps what overflow it cannot clear, up to
# eco_overflow_limit (default 10), and the detailed route, which must end
# clean, takes it: on the slice's first round (70d0610) the split buffers'
# 104 nets left 2 overflow on M2 and the router stopped the stage
# (GRT-0116) before any detailed route
set eco_overflow_limit [expr {[info exists eco_overflow_limit] ? $eco_overflow_limit : 10}]
global_route -end_incremental -verbose -allow_congestion -congestion_report_file [stage_report ${output_stage}_congestion.rpt]
set route_log [utl::teeStringEnd]
set overflow [route_overflow $route_log]
if {$overflow < 0} {
  error "the incremental global route printed no congestion report that this stage reads"
}
puts "ECO: incremental global route overflow $overflow"
dict set eco_counts rerouted_nets $rerouted
dict set eco_counts groute_overflow $overflow

# Rerouted nets by their highest layer, since a frozen M5 or M6 takes only
# nets kept below it
set top_layers {}
foreach net $rerouted_nets {
  set top ""
  set top_number 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] > $top_number} {
      set top_number [$layer getRoutingLevel]
      set top [$layer getName]
    }
  }
  if {$top ne ""} {
    dict incr top_layers $top
  }
}
puts "ECO: rerouted nets by their highest layer: $top_layers"
dict set eco_counts rerouted_top_layers "\"$top_layers\""

# Stop ahead of the detailed route (ECO_STOP_BEFORE_DROUTE=1): the database
# as the detailed router would get it. Its timing is the one that repair
# left, so nets of cells that legalization moved keep their earlier
# estimates.
if {$stop_before_route} {
  write_db [file join $build_dir ${output_stage}_groute.odb]
  write_timing_reports ${output_stage}_groute
  dict set eco_counts minutes [expr {([clock seconds] - $started) / 60}]
  write_summary ${output_stage}_groute $eco_counts
  if {$overflow != 0} {
    error "the incremental global route left $overflow overflow"
  }
  exit
}
if {$overflow > $eco_overflow_limit} {
  error "the incremental global route left $overflow overflow, more than $eco_overflow_limit"
}

# Every signal wire is taken away and the router lays them all again on
# their guides (eco_reroute_all, the default). With the other wires kept,
# the router's track assignment ran over every guided net anyway, and its
# iterations did not converge: the combiner stood at 16 violations from its
# fifth iteration at 28 GB, and the slice went 1,346, 552, 508, 482 at 7 to
# 14 minutes an iteration (runs/eco_stage.rst). The guides of unchanged nets
# are the global route's, so the wires follow the same corridors.
set eco_reroute_all [expr {[info exists eco_reroute_all] ? $eco_reroute_all : 1}]
if {[info exists ::env(ECO_REROUTE_ALL)]} {
  set eco_reroute_all $::env(ECO_REROUTE_ALL)
}
if {$eco_reroute_all} {
  set destroyed 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unguided [$net getName]
    }
  }
  puts "ECO: wires of all $destroyed routed signal nets taken away, [llength $unguided] nets without guides"
  if {[llength $unguided]} {
    # Nets that lost their guides (none so far) get them from a global
    # route of the nets without wires
    global_route -congestion_iterations $iterations {*}$allow -congestion_report_file [stage_report ${output_stage}_congestion.rpt]
  }
  dict set eco_counts rerouted_all $destroyed
}

# The detailed router takes every net that has guides through track
# assignment again, over its wires. Only the nets without wires keep their
# guides. A pin of an untouched net that the router then finds without
# access (DRT-1231) has its net's wires taken away too, and the route is
# run again.
# A route that ends with violations has the signal nets named in the
# router's markers taken up and routed again on new guides, up to three
# times: on the second late change's combiner, with the base's wires kept,
# the route stood at 70 violations between new and kept wires from its
# eleventh iteration on.
# From the second cleanup on, a marker's clock nets are taken up beside its
# signal nets: on the combiner a far-load buffer's net stood shorted to a
# clock leaf's kept M2 wire through three cleanups of the signal net alone.
proc marker_nets {report {with_clock 0}} {
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach line [split $text "\n"] {
    if {![string match "*srcs:*" $line]} {
      continue
    }
    set signal {}
    set clock {}
    foreach token [lrange [split [string trim $line]] 1 end] {
      if {![string match net:* $token]} {
        continue
      }
      set net [[ord::get_db_block] findNet [string range $token 4 end]]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        lappend clock $net
      } else {
        lappend signal $net
      }
    }
    foreach net [expr {$with_clock ? [concat $signal $clock] : [llength $signal] ? $signal : $clock}] {
      dict set names [$net getName] $net
    }
  }
  return [dict values $names]
}

# New cells within a micron of a marker of the router's report
proc marker_new_cells {report new_names} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set boxes {}
  foreach {line x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {round(($x0 - 1.0) * $unit)}] [expr {round(($y0 - 1.0) * $unit)}] \
      [expr {round(($x1 + 1.0) * $unit)}] [expr {round(($y1 + 1.0) * $unit)}]]
  }
  set found {}
  foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker mx0 my0 mx1 my1
      if {[$box xMin] < $mx1 && [$box xMax] > $mx0 && [$box yMin] < $my1 && [$box yMax] > $my0} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# Signal nets of every cell within reach (um) of a marker of the router's
# report, but clock nets and nets of more than 32 pins, which stay as laid
proc marker_cell_nets {report reach} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set boxes {}
  foreach {line x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {round(($x0 - $reach) * $unit)}] [expr {round(($y0 - $reach) * $unit)}] \
      [expr {round(($x1 + $reach) * $unit)}] [expr {round(($y1 + $reach) * $unit)}]]
  }
  set nets {}
  if {![llength $boxes]} {
    return $nets
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    foreach marker $boxes {
      lassign $marker mx0 my0 mx1 my1
      if {[$box xMin] < $mx1 && [$box xMax] > $mx0 && [$box yMin] < $my1 && [$box yMax] > $my0} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND} &&
          [llength [$net getITerms]] + [llength [$net getBTerms]] <= 32} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

set extra 0
set cleanups 0
for {set attempt 1} {1} {incr attempt} {
  set guided 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    } elseif {[llength [$net getGuides]]} {
      incr guided
    }
  }
  puts "ECO detailed route, attempt $attempt: $guided nets with guides"
  # Twenty iterations at most: on the combiner the route stood at 16
  # violations from its fifth iteration to its eleventh, and the database
  # with its markers is worth more than the remaining 53
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc [stage_report ${output_stage}_drc.rpt] -droute_end_iter 20 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    if {[drt::detailed_route_num_drvs] == 0 || $cleanups >= 3} {
      break
    }
    incr cleanups
    set taken 0
    foreach net [marker_nets [stage_report ${output_stage}_drc.rpt] [expr {$cleanups >= 2}]] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
        incr extra
      }
    }
    # From the second clean-up on, the signal nets of every cell within 1.5
    # um of a marker go too: on the second late change's combiner the nets
    # that the markers named stood in violation at the same places after
    # each of three clean-ups of those nets alone, between wires that the
    # router had kept around them
    if {$cleanups >= 2} {
      set around 0
      foreach net [marker_cell_nets [stage_report ${output_stage}_drc.rpt] 1.5] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr taken
          incr extra
          incr around
        }
      }
      puts "ECO: $around nets of the cells around the markers routed again"
    }
    # From the second clean-up on, a new cell within a micron of a marker
    # moves away with three sites of padding, the others locked, and its
    # nets are routed again: on the combiner a split buffer legalized
    # between four scan flops kept two M2 shorts at its output pin through
    # three clean-ups
    if {$cleanups >= 2} {
      set moved_new [marker_new_cells [stage_report ${output_stage}_drc.rpt] $new_names]
      if {[llength $moved_new]} {
        set locked {}
        foreach inst [$block getInsts] {
          if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved_new [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
          }
        }
        set_placement_padding -instances [get_cells $moved_new] -left 3 -right 3
        detailed_placement
        foreach inst $locked {
          $inst setPlacementStatus PLACED
        }
        foreach name $moved_new {
          foreach pin_of_cell [[$block findInst $name] getITerms] {
            set net [$pin_of_cell getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
              odb::dbWire_destroy [$net getWire]
              incr taken
              incr extra
            }
          }
        }
        puts "ECO: new cells in the markers moved away: $moved_new"
      }
    }
    puts "ECO: [drt::detailed_route_num_drvs] violations left, $taken nets in the markers routed again"
    if {!$taken} {
      break
    }
    global_route -congestion_iterations $iterations {*}$allow -congestion_report_file [stage_report ${output_stage}_congestion.rpt]
    continue
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt >= 5 || ![llength $pins]} {
    write_db [file join $build_dir ${output_stage}_failed.odb]
    error "the ECO's detailed route failed: $message"
  }
  # A second pin without access point: every signal wire is taken away
  # and the route is laid again from a new global route, as the first
  # round does. On the slice's second round each attempt stopped at a
  # different pin (scan enables and a data input of flops far from the new
  # cells), ten minutes in.
  if {$attempt >= 2 && !$eco_reroute_all} {
    set destroyed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    set eco_reroute_all 1
    dict set eco_counts rerouted_all $destroyed
    puts "ECO: pins without access point in two attempts ([join [dict values $pins]]): wires of all $destroyed routed signal nets taken away"
    global_route -congestion_iterations $iterations {*}$allow -congestion_report_file [stage_report ${output_stage}_congestion.rpt]
    continue
  }
  # New cells beside the pin's cell move away with more padding, and
  # their nets are routed again too
  set neighbours {}
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 on $pin, which is on no net"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr extra
      puts "ECO: [[$iterm getNet] getName] routed again for its pin $pin"
    }
    set box [[$iterm getInst] getBBox]
    set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    # The wires of the nets of every cell around the pin go too: on the
    # slice the pin stayed without access after its own net lost its wires,
    # with no new cell beside it
    set window [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] + $window && [$other_box yMax] > [$box yMin] - $window &&
          [$other_box xMin] < [$box xMax] + $window && [$other_box xMax] > [$box xMin] - $window} {
        # Clock nets and nets of more than 32 pins keep their wires: with a
        # clock leaf and the scan enable taken up beside one pin, the
        # slice's route stood at 1,400 violations
        foreach other_pin [$other getITerms] {
          set net [$other_pin getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK" &&
              [llength [$net getITerms]] + [llength [$net getBTerms]] <= 32} {
            odb::dbWire_destroy [$net getWire]
            incr extra
            puts "ECO: [$net getName] routed again, beside the pin $pin"
          }
        }
      }
    }
    foreach name $new_names {
      set other [$block findInst $name]
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
          [$other_box xMin] < [$box xMax] + $reach && [$other_box xMax] > [$box xMin] - $reach} {
        dict set neighbours $name 1
      }
    }
  }
  if {[dict size $neighbours]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $neighbours [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set_placement_padding -instances [get_cells [dict keys $neighbours]] -left 3 -right 3
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach name [dict keys $neighbours] {
      foreach pin_of_cell [[$block findInst $name] getITerms] {
        set net [$pin_of_cell getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr extra
        }
      }
    }
    puts "ECO: [dict size $neighbours] new cells moved from beside the pins: [dict keys $neighbours]"
  }
  # Guides for the nets that lost their wires. The incremental route
  # writes guides only for nets whose pins changed, and a full global route
  # of a routed database routes only the nets without wires.
  global_route -congestion_iterations $iterations {*}$allow -congestion_report_file [stage_report ${output_stage}_congestion.rpt]
}
set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file [stage_report ${output_stage}_antennas.rpt]]

set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "Unrouted net: [$net getName]"
    incr open_nets
  }
}
if {$violations > 0 || $antenna_nets > 0 || $open_nets > 0} {
  write_db [file join $build_dir ${output_stage}_failed.odb]
  error "the ECO's route left $violations violations, $antenna_nets antenna nets and $open_nets unrouted nets"
}

# Filler back in every gap, each threshold flavour with its own
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Database before extraction, which drops the router's patches
write_db [file join $build_dir $output_stage.db.tmp]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $build_dir $output_stage.spef]
write_spef $spef
foreach corner $corner_names {
  read_spef -corner $corner $spef
}
write_timing_reports $output_stage
write_summary $output_stage [dict merge $eco_counts [list extra_rerouted_nets $extra \
  router_violations $violations antenna_nets $antenna_nets unrouted_nets $open_nets \
  minutes [expr {([clock seconds] - $started) / 60}]]]

# The database last, so that make sees a complete stage
file rename -force [file join $build_dir $output_stage.db.tmp] [file join $build_dir $output_stage.odb]
