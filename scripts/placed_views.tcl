# Netlist and placement-estimated parasitics of a placed database, laid out
# as a sign-off output folder, for development runs of flat_timing.tcl:
# DATABASE=build/mce_slice/3_place.odb OUT=build/flat_timing/placed/mce_slice
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/platform.tcl
foreach lib [kit_libs SS $vt_flavours] {
  read_liberty $lib
}
foreach macro $kit_macros {
  read_liberty [macro_lib $macro]
}
read_db $::env(DATABASE)

# Taps, fill and end caps have no timing view
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
set out $::env(OUT)
file mkdir [file join $out layout] [file join $out parasitics]
write_verilog -remove_cells $physical_only [file join $out layout final.v]

# Wire estimate from placement, the same at both corners
source $rc_script
estimate_parasitics -placement -spef_file [file join $out parasitics SS.spef]
file copy -force [file join $out parasitics SS.spef] [file join $out parasitics FF.spef]
