# Fill, final database, DEF, netlist and GDS, then timing on extracted parasitics
source [file join [file dirname [info script]] after_place.tcl]
# The routed database, or the ECO stage's where the level has one
load_built_stage $::env(FINAL_SOURCE)
set block [ord::get_db_block]

# Partitions' final insertion delays against the figures that the tree was
# balanced to
if {[info exists partition_insertion]} {
  source [file join $flow_dir scripts balance_partitions.tcl]
  check_partition_insertion
}

# A net that carries a port's name but is no longer the port's net (the
# top's scan outputs, gated after the tree) is renamed, or the netlist
# would drive the port from both nets
foreach bterm [$block getBTerms] {
  set stale [$block findNet [$bterm getName]]
  if {$stale ne "NULL" && $stale ne [$bterm getNet]} {
    $stale rename "[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]inner"
    puts "Net [$bterm getName] renamed to [$stale getName]"
  }
}

# Filler in every gap of every row. No decap here: placed after routing it
# can break spacing to the wires over it.
# Each threshold flavour has its own implant, so each takes its own filler
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
check_supplies

# Database and DEF before extraction, which drops the router's patches
write_db [file join $build_dir 6_final.db.tmp]
write_def [file join $build_dir 6_final.def]
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file join $build_dir 6_final.v]

# GDS: the DEF with the kit's cell layouts; the SRAMs stay black boxes
# Hardened partitions come from their own final GDS, which holds the SRAMs
# as black boxes too
set lefs [list $tech_lef {*}$cell_lefs]
foreach macro $kit_macros {
  lappend lefs [macro_lef $macro]
}
lappend lefs {*}$level_lefs
set gds_files {}
foreach flavour $vt_flavours {
  lappend gds_files [file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds]
}
set block_gds_files {}
if {[info exists level_partitions]} {
  foreach partition $level_partitions {
    lappend block_gds_files [file normalize [file join $build_dir .. $partition 6_final.gds]]
  }
}
exec klayout -zz -r [file join $flow_dir scripts stream.py] \
  -rd tech_file=[file join $platform_dir KLayout asap7.lyt] \
  -rd lef_files=[join $lefs ,] -rd gds_files=[join $gds_files ,] \
  -rd block_gds_files=[join $block_gds_files ,] \
  -rd black_boxes=[join $kit_macros ,] -rd top=$design_top \
  -rd in_def=[file join $build_dir 6_final.def] -rd out=[file join $build_dir 6_final.gds] \
  >@ stdout 2>@ stderr

# Timing on extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir 6_final.spef]
# read_spef -name left the corners without parasitics in this OpenSTA: the
# combiner's report gave a clock mean of 185 ps where sign-off reads 329 ps
foreach corner $corner_names {
  read_spef -corner $corner [file join $build_dir 6_final.spef]
}
write_timing_reports 6_final
report_clock_skew > [stage_report 6_final_skew.rpt]
set extra {}
dict for {corner text} [port_register_spread] {
  dict set extra clock_$corner "\"$text\""
}
write_summary 6_final $extra

# The final database last, so that make sees a complete stage
file rename -force [file join $build_dir 6_final.db.tmp] [file join $build_dir 6_final.odb]
