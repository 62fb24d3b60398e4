# Timing view of a partition for the top, or of a level for hand-off, at
# one corner: PARTITION=mce_slice CORNER=ss SOURCE=build/mce_slice/6_final.odb
# SPEF=build/mce_slice/6_final.spef VIEWS=build/mce_top/signoff_views
# (SPEF empty: wires estimated from placement)
#
# One corner a session: with both corners loaded, the fast view took the
# slow corner's clock-to-output and would hide hold misses at the top.
# The functional constraints are read without their port drivers, since
# write_timing_model adds the driving cell's delay to every arc; the top
# times its own drivers into the view.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set partition $::env(PARTITION)
set corner $::env(CORNER)
set level $partition
source $flow_dir/platform.tcl
source $flow_dir/$partition.tcl
source [file join $platform_dir liberty_suppressions.tcl]

if {![dict exists $corner_lib_tag $corner]} {
  error "unknown corner $corner (known: [dict keys $corner_lib_tag])"
}
set tag [dict get $corner_lib_tag $corner]
foreach lib [kit_libs $tag $vt_flavours] {
  read_liberty $lib
}
foreach macro $kit_macros {
  read_liberty [macro_lib $macro]
}

# A level with hardened partitions reads their views from PARTITION_VIEWS
if {[info exists level_partitions]} {
  foreach master $level_partitions {
    read_liberty [file join $::env(PARTITION_VIEWS) ${master}_$corner.lib]
  }
}
read_db $::env(SOURCE)
set block [ord::get_db_block]
if {[$block getName] ne $partition} {
  error "$::env(SOURCE) holds [$block getName], not $partition"
}

# Parasitics of the final layout, or, with SPEF empty, wires estimated
# from placement (views that the top is built on before the partition is
# routed)
if {$::env(SPEF) ne ""} {
  sta::redirect_string_begin
  read_spef $::env(SPEF)
  set spef_messages [sta::redirect_string_end]
  puts -nonewline $spef_messages
  if {[string match "*WARNING*" $spef_messages]} {
    error "the parasitics do not match the database"
  }
} else {
  source $rc_script
  estimate_parasitics -placement
  puts "Wire parasitics estimated from placement"
}

# Functional mode, clocks as built, ports without drivers
set ::clock_tree_built 1
set sdc_file [open [file join $flow_dir .. constraints $partition.func.sdc]]
set sdc_text [read $sdc_file]
close $sdc_file
if {[regsub -all -line {^set_driving_cell .*$} $sdc_text "# (port driver left out of the view)" sdc_text] == 0} {
  error "no set_driving_cell line in the functional constraints"
}
file mkdir $::env(VIEWS)
set view_sdc [file join $::env(VIEWS) ${partition}_$corner.sdc]
set sdc_file [open $view_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
sta::redirect_string_begin
read_sdc $view_sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[string match "*WARNING*" $sdc_messages]} {
  error "the constraints name objects that do not exist"
}
source $rc_script
set_propagated_clock [all_clocks]

# Summary of the partition alone at this corner, for the record
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_parasitic_annotation

set view [file join $::env(VIEWS) ${partition}_$corner.lib]
write_timing_model -library_name ${partition}_$corner -cell_name $partition $view
puts "Timing view of $partition at $corner: $view"

# Abstract for integration (LEF set), from the final database
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  puts "Abstract of $partition: $::env(LEF)"
}
