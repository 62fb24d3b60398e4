# mce_combiner pins: every signal pin on the south edge, towards the top's
# link and result stages below the middle channel. West of the clock: the
# west column's links and the result bus; east of it: the status word, the
# test pins and the east column's links. Each group gets edge in proportion
# to its pins, on M3 and M5 two tracks apart.

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# The clock pin sits on an M5 track at the layer's width, and no other pin
# comes within 1 um of it: a 48 nm pin between tracks left M5 spacing
# markers against the router's wires and the neighbouring pins (M5.S.1)
set middle [expr {$die_width / 2}]
set clk_x [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clk_x 0] -pin_size {0.024 0.5} -force_to_die_boundary
set pin_exclude [list -exclude bottom:[expr {$clk_x - 1}]-[expr {$clk_x + 1}]]

proc pin_groups {groups low high} {
  set total 0
  foreach group $groups {
    incr total [llength [port_names $group]]
  }
  set x $low
  foreach group $groups {
    set names [port_names $group]
    set width [expr {($high - $low) * [llength $names] / double($total)}]
    set_io_pin_constraint -pin_names $names -region bottom:$x-[expr {$x + $width}]
    set x [expr {$x + $width}]
  }
}
pin_groups {{ld0_*} {ld2_*} {res_*}} 2 [expr {$clk_x - 1}]
pin_groups {{stat_* rst_n scan_* test_mode} {ld3_*} {ld1_*}} [expr {$clk_x + 1}] [expr {$die_width - 2}]
set pin_ver_layers {M3 M5}
