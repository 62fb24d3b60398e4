# Quick synthesis of the request unit at the slow corner: yosys -c quick_synth.tcl, with OUT_DIR set
yosys -import

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libs {}
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  lappend libs $lib_dir/asap7sc7p5t_$group
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram7_256x34.lib]
set out $::env(OUT_DIR)

foreach lib [concat $libs $macro_libs] {
  read_liberty -lib $lib
}
set rtl {}
foreach file {common/mce_pkg.sv common/mce_clock_gate.sv slice/mce_sram_group.sv slice/mce_sram_offset.sv
              slice/mce_slice_admit.sv slice/mce_slice_group_select.sv slice/mce_slice_emitter.sv slice/mce_slice_egress.sv
              slice/mce_slice_table.sv slice/mce_slice_request.sv} {
  lappend rtl [file join $root rtl $file]
}
read_slang --top mce_slice_request --ignore-assertions {*}$rtl
hierarchy -check -top mce_slice_request
synth -flatten -top mce_slice_request -run :fine
synth -top mce_slice_request -run fine:check -noabc
opt -purge
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

set dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use
opt

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.9"
close $constr
setundef -zero
abc {*}$lib_args {*}$dont_use -constr $out/abc.constr -D 900 \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
opt_clean -purge

tee -o $out/stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
write_verilog -noattr -noexpr $out/netlist.v
