# mce_combiner floorplan: partial banks in the centre, links from the sides they arrive on

set macro_halo_x 1.08
set macro_halo_y 1.08

# Partial banks by bank number
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4} {
  error "expected four partial banks"
}

# Two facing pairs in the centre, lanes 0 to 7 above lanes 8 to 15. Bank
# pins are on the west edge in R0, so the first of each pair is mirrored
# (MY) and both face the pair's channel, which holds their hold buffers.
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set pin_channel 8.1
set pair_gap 10.8
set pair_width [expr {2 * $bank_width + $pin_channel}]
set pair_west [expr {($core_llx + $core_urx - $pair_width) / 2}]
set centre_y [expr {($core_lly + $core_ury) / 2}]
set pair_souths [list [expr {$centre_y + $pair_gap / 2}] [expr {$centre_y - $pair_gap / 2 - $bank_height}]]
foreach {first second} $banks south $pair_souths {
  place_macro -macro_name [$first getName] -location [list $pair_west $south] -orientation MY
  place_macro -macro_name [$second getName] -location [list [expr {$pair_west + $bank_width + $pin_channel}] $south] -orientation R0
}

# The north row's band lane runs on over the combiner's south band, which
# carries the requester completions of u_slice1 (275 wires at 75%, 24 um of
# M6); the rest of the third lies along the north edge, so that the lower
# bank pair's pin channel keeps M6 (a band of the whole third along the
# south edge left 137 global-route overflow there, runs/top_replan.rst)
set m6_bands [concat [m6_band south $die_height $core_lly 24.0] \
  [m6_band north $die_height $core_lly [expr {$die_height / 3.0 - 24.0}]]]
