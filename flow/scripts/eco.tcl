# ECO on the routed database: the fixes that the routed timing calls for,
# then an incremental global and detailed route of the nets they touch
#  - each scan_out port passes an AND with test_mode, so that it reads 0 in
#    functional mode (a chain's last flop may have no reset, and the
#    four-state check read the ports unknown after reset)
#  - clock gates whose enable misses setup move later in the tree
#  - setup repair on the worst paths, hold repair, and a delay cell at each
#    hold endpoint that repair leaves
source [file join [file dirname [info script]] after_place.tcl]
source [file join $flow_dir scripts skew_clock_gates.tcl]
source [file join $flow_dir scripts mend_hold.tcl]
load_built_stage 5_route
set block [ord::get_db_block]

# Extracted parasitics at both corners, as the final stage reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set eco_spef [file join $build_dir 5_2_eco_before.spef]
write_spef $eco_spef
foreach corner $corner_names {
  read_spef -name $corner -corner $corner $eco_spef
}
write_timing_reports 5_2_eco_before

# Each net's pins and their cells' places, to find what the ECO changes
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]@[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]
set fixed_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed_insts $inst
  }
}

global_route -start_incremental

source [file join $flow_dir scripts gate_scan_outputs.tcl]
gate_scan_outputs
global_connect

# Clock gates, then setup and hold
skew_clock_gates 35 0
repair_timing -setup -skip_last_gasp -repair_tns 0 -max_iterations 200
repair_hold
mend_hold 2 0

# Only new and resized cells move
foreach inst $fixed_insts {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed_insts {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires
set after [net_signatures]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file [stage_report 5_2_eco_congestion.rpt]

detailed_route -output_drc [stage_report 5_2_eco_drc.rpt] -verbose 1
set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file [stage_report 5_2_eco_antennas.rpt]]

check_supplies
write_db [file join $build_dir 5_2_eco.odb]
write_summary 5_2_eco [list router_violations $violations antenna_nets $antenna_nets \
  scan_gates $scan_gates rerouted_nets $rerouted]
if {$violations > 0} {
  error "the ECO's detailed route left $violations violations"
}
