# mce_slice floorplan: SRAMs in the north-west, M6 bands

set macro_halo_x 1.08
set macro_halo_y 1.08

# Offset banks by bank number, group table by master
set banks {}
set group_table ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x34 { lappend banks $inst }
    fakeram7_128x64 { set group_table $inst }
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4 || $group_table eq ""} {
  error "expected four offset banks and one group table"
}

# Offset banks flush with the north edge, in two pairs whose pins face a
# shared channel wide enough for the hold buffers of both banks. Bank pins
# are on the west edge in R0, so the first of each pair is mirrored (MY).
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set ingress_column 10.8
set pin_channel 8.1
set pair_gap 2.16
set sram_west [expr {$core_llx + $ingress_column}]
# place_macro puts pins on tracks and can move a macro up by half a pitch
set bank_south [expr {$core_ury - $bank_height - 0.048}]
set x $sram_west
foreach inst $banks orient {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $bank_south] -orientation $orient
  if {$orient eq "MY"} {
    set x [expr {$x + $bank_width + $pin_channel}]
  } else {
    set x [expr {$x + $bank_width + $pair_gap}]
  }
}
set sram_east [expr {$x - $pair_gap}]

# Group table below the banks, between the two channel mouths, pins east
set table_width [expr {[[$group_table getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[$group_table getMaster] getHeight] / double($dbu)}]
set table_west [expr {($sram_west + $sram_east - $table_width) / 2}]
set table_south [expr {$bank_south - 5.4 - $table_height}]
place_macro -macro_name [$group_table getName] -location [list $table_west $table_south] -orientation MY
# The 5.4 um between the table and the banks held pieces of the core's M5
# straps that reached no M6 strap once the SRAMs had straps of their own
# (PDN-0178): the SRAMs' grids reach across half of it
set sram_grid_halo [list $macro_halo_x 2.8]

# The requester completions of the east column and the table bus cross in
# the band, and the slice's south-edge pins are reached from it
set m6_bands [m6_band south $die_height $core_lly]
