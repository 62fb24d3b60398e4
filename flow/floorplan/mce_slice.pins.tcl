# mce_slice pins by interface, from the die and the placed SRAMs

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set sram_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set band_height [expr {$die_height / 6.0}]
set completion_band_south [expr {($die_height - $band_height) / 2}]

# Clock at the middle of the south edge
set middle [expr {$die_width / 2}]
# The clock pin sits on an M5 track at the layer's width, and no other pin
# comes within 1 um of it: a 48 nm pin between tracks left M5 spacing
# markers against the router's wires and the neighbouring pins (M5.S.1)
set clk_x [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clk_x 0] -pin_size {0.024 0.5} -force_to_die_boundary
set pin_exclude [list -exclude bottom:[expr {$clk_x - 1}]-[expr {$clk_x + 1}]]

# Ingress west beside the ingress register, egress north east of the SRAMs
set_io_pin_constraint -pin_names [port_names {req_*}] \
  -region left:[expr {$die_height * 0.4}]-[expr {$die_height - 2}]
set_io_pin_constraint -pin_names [port_names {rep_*}] \
  -region top:[expr {$sram_east + 2}]-[expr {$die_width - 2}]

# The member completions need more edge than their band: the top jogs
# them in its channel
set completion_middle [expr {$completion_band_south + $band_height / 2}]
set_io_pin_constraint -pin_names [port_names {cpl_*}] \
  -region right:[expr {$completion_middle - 0.2 * $die_height}]-[expr {$completion_middle + 0.2 * $die_height}]

# South edge: combiner link and results astride the clock, where both
# columns are about equally far from the centre column; requester
# completions to the west of them, table bus and test pins to the east
set_io_pin_constraint -pin_names [port_names {cmb_* res_*}] \
  -region bottom:[expr {$middle - 28}]-[expr {$middle + 28}]
set_io_pin_constraint -pin_names [port_names {rsp_*}] \
  -region bottom:2-[expr {$middle - 30}]
set_io_pin_constraint -pin_names [port_names {tbl_* slice_id* rst_n scan_* test_mode}] \
  -region bottom:[expr {$middle + 30}]-[expr {$middle + 50}]
