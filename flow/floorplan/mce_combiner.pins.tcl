# mce_combiner pins: each slice's link on the side it arrives from

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set middle [expr {$die_width / 2}]
set half [expr {$die_height / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -pin_size {0.048 0.5} -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names {ld0_*}] -region left:[expr {$half + 2}]-[expr {$die_height - 2}]
set_io_pin_constraint -pin_names [port_names {ld2_*}] -region left:2-[expr {$half - 2}]
set_io_pin_constraint -pin_names [port_names {ld1_*}] -region right:[expr {$half + 2}]-[expr {$die_height - 2}]
set_io_pin_constraint -pin_names [port_names {ld3_*}] -region right:2-[expr {$half - 2}]
set_io_pin_constraint -pin_names [port_names {res_* rst_n scan_* test_mode}] -region top:2-[expr {$die_width - 2}]
set_io_pin_constraint -pin_names [port_names {stat_*}] -region bottom:2-[expr {$die_width - 2}]
