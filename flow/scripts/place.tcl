# Placement: design repair, detailed placement and the placed timing
source [file join [file dirname [info script]] setup.tcl]
load_stage 3_1_global_place
set block [ord::get_db_block]

estimate_parasitics -placement
# A level may leave repair to its global route (place_repair 0)
if {![info exists place_repair] || $place_repair} {
  repair_design
  repair_timing -setup -skip_last_gasp
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_constraints
check_supplies

# Timing: setup at SS, hold at FF, ideal clocks
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > [stage_report 3_place_setup.rpt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > [stage_report 3_place_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report 3_place_electrical.rpt]

# Summary for the run table
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counts {L 0 R 0 SL 0 other 0}
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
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
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open [stage_report 3_place.summary] w]
puts $summary [format "setup_wns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_wns_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary [format "die_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core_um %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "cells $cells"
dict for {flavour count} $counts {
  puts $summary [format "cells_%s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary
puts [exec cat [stage_report 3_place.summary]]

write_db [file join $build_dir 3_place.odb]
