# Timing of the quick netlist at SS (ps), with the slice's port budgets: sta quick_sta.tcl, with OUT_DIR set
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
read_verilog $::env(OUT_DIR)/netlist.v
link_design mce_slice_track

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Slice ports, as in the slice's functional constraints
set_input_delay 530 -clock clk [get_ports {cpl_valid cpl_hdr[*] cpl_data[*]}]
set_output_delay 530 -clock clk [get_ports cpl_ready]
set_input_delay 575 -clock clk [get_ports rsp_ready]
set_output_delay 575 -clock clk [get_ports {rsp_valid rsp_hdr[*] rsp_data[*]}]
set_input_delay 150 -clock clk [get_ports {cmb_credit res_valid res_upper res_entry[*] res_status[*] res_data[*] slice_id[*] rst_n}]
set_output_delay 150 -clock clk [get_ports {cmb_valid cmb_upper cmb_entry[*] cmb_first cmb_last cmb_status[*] cmb_data[*]}]

# Request unit: alloc_take comes from the request ingress (525 ps) through one gate
set_input_delay 600 -clock clk [get_ports alloc_take]
set_input_delay 100 -clock clk [get_ports {open_* status_clear[*]}]
set_output_delay 300 -clock clk [get_ports {alloc_avail alloc_entry[*] alloc_spare status_flags[*] live_count[*]}]

report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -format full_clock_expanded -digits 3 -group_path_count 3
report_checks -path_delay max -from [all_inputs] -digits 3 -group_path_count 3
report_checks -path_delay max -to [all_outputs] -digits 3 -group_path_count 2
report_worst_slack -max -digits 3
report_tns -digits 3
