# mce_combiner, functional mode (ps, fF)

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

# The partial banks have a typical view only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Load completions from the four slices and their credits: one top register stage away
set load_inputs [get_ports {ld*_valid ld*_upper ld*_entry[*] ld*_first ld*_last ld*_status[*] ld*_data[*]}]
set_input_delay {*}$outside -max 150 $load_inputs
set_input_delay {*}$outside -min 0 $load_inputs
set_output_delay {*}$outside -max 150 [get_ports ld*_credit]
set_output_delay {*}$outside -min 0 [get_ports ld*_credit]

# Results, north: to the top's result register
set result_outputs [get_ports {res_valid res_upper res_slice[*] res_entry[*] res_status[*] res_data[*]}]
set_output_delay {*}$outside -max 150 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Status word, clears and reset: to and from the top's own logic beside the combiner
set_output_delay {*}$outside -max 300 [get_ports stat_word[*]]
set_output_delay {*}$outside -min 0 [get_ports stat_word[*]]
set_input_delay {*}$outside -max 300 [get_ports {stat_clear[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {stat_clear[*] rst_n}]

# Scan ports, from the top's test pins
set_input_delay {*}$outside -max 300 [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in}]
set_output_delay {*}$outside -max 300 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
