# Quick synthesis at the slow corner: yosys -c quick_synth.tcl, with TOP, RTL_FILES and OUT_DIR set, LANES optional
yosys -import

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libs {}
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  lappend libs $lib_dir/asap7sc7p5t_$group
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_lib $lib_dir/fakeregfile_128x64.lib
set top $::env(TOP)
set out $::env(OUT_DIR)

foreach lib [concat $libs $macro_lib] {
  read_liberty -lib $lib
}
set parameters {}
if {$top eq "mce_combiner" && [info exists ::env(LANES)]} {
  lappend parameters -G LANES=$::env(LANES)
}
read_slang --top $top --ignore-assertions {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Per-lane copies of the loop-forward select stay separate registers; merged, the one
# register would drive every lane through a buffer tree inside the sum loop
if {$top eq "mce_combiner"} {
  yosys proc
  yosys flatten
  yosys setattr -set keep 1 {c:$driver$g_lane*use_newest}
}
synth -flatten -top $top -run :fine
synth -top $top -run fine:check -noabc
opt -purge

# Same cells kept out as in the project's flow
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

tee -o $out/stat.txt stat {*}$lib_args -liberty $macro_lib
write_verilog -noattr -noexpr $out/netlist.v
