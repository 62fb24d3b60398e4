# Register-to-register timing of a quick netlist at SS, in the kit's picoseconds: sta quick_sta.tcl, with TOP and OUT_DIR set
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_verilog $::env(OUT_DIR)/netlist.v
link_design $::env(TOP)

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# SRAM views are typical only
set_timing_derate -late 1.10 -cell_delay [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64"]

set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 0.005 [all_outputs]

report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -format full_clock_expanded -digits 3 -group_path_count 3
report_worst_slack -max -digits 3
