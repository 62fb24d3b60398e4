# Global placement and scan stitching
source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan
set block [ord::get_db_block]

# Synthesis buffers out, port buffers in: every port that switches gets a
# buffer, unless the level leaves its ports alone (place_buffer_ports 0)
remove_buffers
if {![info exists place_buffer_ports] || $place_buffer_ports} {
  buffer_ports
}

# Pins again, now that the cells have places
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_script [file join $flow_dir floorplan $level.pins.tcl]
set frozen_pins [file join $flow_dir floorplan $level.pins_frozen.tcl]
if {[file exists $pin_script] && ![file exists $frozen_pins]} {
  global_placement -skip_io -density $place_density
  set pin_exclude {}
  set pin_ver_layers M5
  source $pin_script
  place_pins -hor_layers M4 -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks {*}$pin_exclude
}

global_placement -density $place_density -timing_driven {*}$place_options

# Scan chains: one for each clock, never mixing clocks, stitched in a
# serpentine over rows of 10 um. A synchronizer's first stage goes right
# before the stage it feeds, so it feeds nothing but that flop.
set chains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    dict lappend chains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
set stripe [expr {10 * $dbu}]
dict for {root insts} $chains {
  if {![dict exists $scan_chains $root]} {
    error "no scan chain is defined for clock $root"
  }
  lassign [dict get $scan_chains $root] scan_in scan_out
  set keyed {}
  set first_stages {}
  foreach inst $insts {
    if {[string match *first_stage_reg [$inst getName]]} {
      lappend first_stages $inst
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  foreach first $first_stages {
    set next ""
    foreach iterm [[[$first findITerm QN] getNet] getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        set next [$iterm getInst]
      }
    }
    set position [lsearch -exact $ordered $next]
    set ordered [linsert $ordered [expr {$position < 0 ? 0 : $position}] $first]
  }

  set previous [[$block findBTerm $scan_in] getNet]
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  puts "Scan chain $scan_in to $scan_out: [llength $ordered] flops on clock $root"
}

estimate_parasitics -placement
check_constraints
check_supplies -floorplanning
report_worst_slack -max
report_tns

write_db [file join $build_dir 3_1_global_place.odb]
