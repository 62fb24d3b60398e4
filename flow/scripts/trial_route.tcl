# Global route of a placed level, before its clock tree, with the global
# route stage's settings: a quick look at whether the floorplan routes. It
# writes build/LEVEL/trial/ (or TRIAL_NAME) and changes no stage.
source [file join [file dirname [info script]] after_place.tcl]
set trial_dir [file join $build_dir [expr {[info exists ::env(TRIAL_NAME)] ? $::env(TRIAL_NAME) : "trial"}]]
file mkdir $trial_dir
load_built_stage [expr {[info exists ::env(TRIAL_STAGE)] ? $::env(TRIAL_STAGE) : "3_place"}]
set block [ord::get_db_block]

set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
if {[info exists route_adjustments]} {
  foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}
# Adjustments to try on top of the stage's (TRIAL_ADJUSTMENTS, layer and
# share)
if {[info exists ::env(TRIAL_ADJUSTMENTS)]} {
  foreach {layer share} $::env(TRIAL_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
}
if {[info exists route_clear_ndr] && $route_clear_ndr} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# The stage's iterations (or TRIAL_ITERATIONS), and the overflow that is
# left kept for a look
set iterations [expr {[info exists route_congestion_iterations] ? $route_congestion_iterations : 50}]
if {[info exists ::env(TRIAL_ITERATIONS)]} {
  set iterations $::env(TRIAL_ITERATIONS)
}
# Further options of global_route to try (TRIAL_ROUTE_OPTIONS), such as
# -use_cugr for the router that assigns layers as it routes
set options [expr {[info exists ::env(TRIAL_ROUTE_OPTIONS)] ? $::env(TRIAL_ROUTE_OPTIONS) : ""}]
set report [file join $trial_dir congestion.rpt]
set started [clock seconds]
global_route -congestion_iterations $iterations -allow_congestion -congestion_report_file $report -verbose {*}$options
puts "Trial route: $iterations congestion iterations in [expr {([clock seconds] - $started) / 60}] min"
write_db [file join $trial_dir 3_place_routed.odb]
