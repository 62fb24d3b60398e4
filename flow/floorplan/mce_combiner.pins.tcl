# mce_combiner pins: each slice's link on the side it arrives from

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set middle [expr {$die_width / 2}]
set half [expr {$die_height / 2}]
# The clock pin sits on an M5 track at the layer's width, and no other pin
# comes within 1 um of it: a 48 nm pin between tracks left M5 spacing
# markers against the router's wires and the neighbouring pins (M5.S.1)
set clk_x [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clk_x $die_height] -pin_size {0.024 0.5} -force_to_die_boundary
set pin_exclude [list -exclude top:[expr {$clk_x - 1}]-[expr {$clk_x + 1}]]
set_io_pin_constraint -pin_names [port_names {ld0_*}] -region left:[expr {$half + 2}]-[expr {$die_height - 2}]
set_io_pin_constraint -pin_names [port_names {ld2_*}] -region left:2-[expr {$half - 2}]
set_io_pin_constraint -pin_names [port_names {ld1_*}] -region right:[expr {$half + 2}]-[expr {$die_height - 2}]
set_io_pin_constraint -pin_names [port_names {ld3_*}] -region right:2-[expr {$half - 2}]
set_io_pin_constraint -pin_names [port_names {res_* rst_n scan_* test_mode}] -region top:2-[expr {$die_width - 2}]
set_io_pin_constraint -pin_names [port_names {stat_*}] -region bottom:2-[expr {$die_width - 2}]
