# Detailed route on the global route's guides, M2 to M6
# The routing layers come from set_routing_layers (M2 to M6)
source [file join [file dirname [info script]] after_place.tcl]
load_built_stage 5_1_global_route
set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "the database holds no global route"
}

# A level may stop the router after a given iteration (route_end_iteration)
set route_args {}
if {[info exists route_end_iteration]} {
  lappend route_args -droute_end_iter $route_end_iteration
}
detailed_route \
  -output_drc [stage_report 5_route_drc.rpt] -drc_report_iter_step 10 -verbose 1 {*}$route_args
set violations [drt::detailed_route_num_drvs]

set antenna_nets [check_antennas -report_file [stage_report 5_route_antennas.rpt]]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only -iterations 5
  detailed_route \
    -output_drc [stage_report 5_route_drc.rpt] -verbose 1 {*}$route_args
  set violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file [stage_report 5_route_antennas.rpt]]
}

# Unrouted nets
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

write_db [file join $build_dir 5_route.odb]
estimate_parasitics -global_routing
write_timing_reports 5_route
write_summary 5_route [list router_violations $violations antenna_nets $antenna_nets unrouted_nets $open_nets]

if {$violations > 0 || $open_nets > 0} {
  error "detailed route left $violations violations and $open_nets unrouted nets"
}
