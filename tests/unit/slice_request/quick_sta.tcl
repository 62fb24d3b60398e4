# Timing of the request unit's quick netlist at SS, in ps: sta quick_sta.tcl, with OUT_DIR set
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram7_256x34.lib
read_verilog $::env(OUT_DIR)/netlist.v
link_design mce_slice_request

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x34}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x34}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 5 [all_outputs]

# Partition port budgets as in the slice constraints, and the tracking
# unit's ports as registers with some wire
set_input_delay 525 -clock clk [get_ports {req_valid req_hdr[*] req_data[*]}]
set_output_delay 525 -clock clk [get_ports req_ready]
set_output_delay 530 -clock clk [get_ports {rep_valid rep_hdr[*] rep_data[*]}]
set_input_delay 530 -clock clk [get_ports rep_ready]
set_input_delay 150 -clock clk [get_ports {tbl_valid tbl_beat[*] slice_id[*] rst_n}]
set_output_delay 150 -clock clk [get_ports {tbl_done tbl_beat_out[*]}]
set_input_delay 200 -clock clk [get_ports {alloc_avail alloc_entry[*] alloc_spare status_flags[*] live_count[*]}]
set_output_delay 200 -clock clk [get_ports {open_* status_clear[*]}]
set_output_delay 300 -clock clk [get_ports alloc_take]

report_checks -path_delay max -group_path_count 1 -format full -digits 1
foreach {name from to} {
  register {[all_registers -clock_pins]} {[all_registers -data_pins]}
  input {[all_inputs]} {[all_registers -data_pins]}
  output {[all_registers -clock_pins]} {[all_outputs]}
} {
  puts "worst $name path:"
  report_checks -path_delay max -from [eval list $from] -to [eval list $to] -format end -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
