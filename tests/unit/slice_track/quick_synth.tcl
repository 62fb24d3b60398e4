# Quick synthesis of mce_slice_track at SS: yosys -c quick_synth.tcl, with OUT_DIR set
yosys -import

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libs {}
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  lappend libs $lib_dir/asap7sc7p5t_$group
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set out $::env(OUT_DIR)
set rtl [file normalize [file join [file dirname [info script]] .. .. .. rtl]]

foreach lib $libs {
  read_liberty -lib $lib
}
set files [list $rtl/common/mce_pkg.sv $rtl/common/mce_clock_gate.sv]
foreach unit {count alloc entry_queue result_queue rsp track} {
  lappend files $rtl/slice/mce_slice_$unit.sv
}
read_slang --top mce_slice_track --ignore-assertions {*}$files
hierarchy -check -top mce_slice_track
synth -flatten -top mce_slice_track -run :fine
synth -top mce_slice_track -run fine:check -noabc
opt -purge

# Flops named after their outputs
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Cells kept out as in the project's flow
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

tee -o $out/stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr $out/netlist.v
