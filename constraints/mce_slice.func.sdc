# mce_slice, functional mode (ps, fF)

# Clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls low in functional mode. The implementation flow sets
# ::flow_test_free and leaves them free, so that its hold repair also sees
# the scan shift paths and the clock gates' test enables.
if {![info exists ::flow_test_free]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # Both are static through a whole scan shift at 10 ns, so the flow times
  # them over ten functional cycles, as in the shift mode
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x34}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x34}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request ingress, west: top budget 425 plus 120 of top wiring
set_input_delay {*}$outside -max 545 [get_ports {req_valid req_hdr[*] req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_hdr[*] req_data[*]}]
set_output_delay {*}$outside -max 545 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Replica egress, north: top budget 470 plus 65 of top wiring
set_output_delay {*}$outside -max 535 [get_ports {rep_valid rep_hdr[*] rep_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rep_valid rep_hdr[*] rep_data[*]}]
set_input_delay {*}$outside -max 535 [get_ports rep_ready]
set_input_delay {*}$outside -min 0 [get_ports rep_ready]

# Member completions, east: top budget 380 plus 195 of top wiring (390 um
# from the east pins to the north-west slice, along the north margin)
set_input_delay {*}$outside -max 575 [get_ports {cpl_valid cpl_hdr[*] cpl_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_hdr[*] cpl_data[*]}]
set_output_delay {*}$outside -max 575 [get_ports cpl_ready]
set_output_delay {*}$outside -min 0 [get_ports cpl_ready]

# Requester completions, south: top budget 425 plus 50 of top wiring to the
# west pins; the east column's end in a top register stage, which needs less
set_output_delay {*}$outside -max 475 [get_ports {rsp_valid rsp_hdr[*] rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_hdr[*] rsp_data[*]}]
set_input_delay {*}$outside -max 475 [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]

# Combiner link, south: one top register stage in the channel
set link_inputs [get_ports cmb_credit]
set link_outputs [get_ports {cmb_valid cmb_upper cmb_entry[*] cmb_first cmb_last cmb_status[*] cmb_data[*]}]
set_input_delay {*}$outside -max 150 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 150 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Results, table bus, slice number and reset, south: from registers in the
# top's centre column, which reach the south row over the whole die height
set centre_inputs [get_ports {res_valid res_upper res_entry[*] res_status[*] res_data[*] tbl_valid tbl_beat[*] slice_id[*] rst_n}]
set_input_delay {*}$outside -max 300 $centre_inputs
set_input_delay {*}$outside -min 0 $centre_inputs
set_output_delay {*}$outside -max 300 [get_ports {tbl_done tbl_beat_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tbl_done tbl_beat_out[*]}]

# Scan ports, from the top's test pins
set_input_delay {*}$outside -max 300 [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in}]
set_output_delay {*}$outside -max 300 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
