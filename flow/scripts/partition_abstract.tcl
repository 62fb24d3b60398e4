# Abstract of a placed partition for the top level:
# PARTITION=mce_slice SOURCE=build/mce_slice/3_place.odb VIEWS=build/mce_top/views
read_db $::env(SOURCE)
set partition $::env(PARTITION)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$block getName] ne $partition} {
  error "$::env(SOURCE) holds [$block getName], not $partition"
}

# The partition's M6 blockages are the bands it leaves to the top's
# crossings. They must run across the whole partition, as the partition
# floorplans draw them.
set bands {}
foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} {
    continue
  }
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    error "M6 blockage at y [expr {[$box yMin] / double($dbu)}] does not span the partition"
  }
  lappend bands [list [$box yMin] [$box yMax]]
}

# M6 closed between the bands
set closed {}
set y [$die yMin]
foreach band [lsort -integer -index 0 $bands] {
  lassign $band low high
  if {$low > $y} {
    lappend closed [list $y $low]
  }
  set y [expr {max($y, $high)}]
}
if {$y < [$die yMax]} {
  lappend closed [list $y [$die yMax]]
}

# M5 open over the bands but for a strip along the south and north edges,
# where the pins stand. The top's floorplan closes the same spans with
# routing blockages of its own. The global router halves a layer's tracks
# over a macro's obstructions on the layer below (M6 above M5, for the wide
# via between them), so over a closed M5 it offered 4 of the 9 M6 tracks a
# gcell in each band, and the top's crossings took the margins instead
# (record of the top's global route). No top wire drops to M5 in a band.
set pin_strip [expr {round(1.08 * $dbu)}]
set m5_open {}
foreach band [lsort -integer -index 0 $bands] {
  lassign $band low high
  set low [expr {max($low, [$die yMin] + $pin_strip)}]
  set high [expr {min($high, [$die yMax] - $pin_strip)}]
  if {$high > $low} {
    lappend m5_open [list $low $high]
  }
}

set width [format %.3f [expr {[$die dx] / double($dbu)}]]
set height [format %.3f [expr {[$die dy] / double($dbu)}]]
set obstructions [list "  OBS"]
foreach layer {M1 M2 M3 M4} {
  lappend obstructions "    LAYER $layer ;" "      RECT 0 0 $width $height ;"
}
lappend obstructions "    LAYER M5 ;"
set y [$die yMin]
foreach span $m5_open {
  lassign $span low high
  lappend obstructions [format "      RECT 0 %.3f %s %.3f ;" [expr {$y / double($dbu)}] $width [expr {$low / double($dbu)}]]
  set y $high
}
lappend obstructions [format "      RECT 0 %.3f %s %s ;" [expr {$y / double($dbu)}] $width $height]
lappend obstructions "  END"

# M6 between the bands is closed by routing blockages that the top's
# floorplan draws over each partition, not by the abstract: the global
# router closes the layer above a macro's obstructed layers too, and with
# M6 obstructions in the abstract it counted M7 over the partitions' closed
# spans as blocked (M7 at 56% of its tracks, against 88% with the
# partitions left out)
file mkdir $::env(VIEWS)
set spans [open [file join $::env(VIEWS) $partition.m6_closed.tcl] w]
puts $spans "# M6 spans closed over $partition, in um from its south edge (partition_abstract.tcl)"
puts $spans "set m6_closed($partition) {[lmap span $closed {
  format {%.3f %.3f} [expr {[lindex $span 0] / double($dbu)}] [expr {[lindex $span 1] / double($dbu)}]}]}"
puts $spans "# M5 spans left open by the abstract, which the top closes"
puts $spans "set m5_open($partition) {[lmap span $m5_open {
  format {%.3f %.3f} [expr {[lindex $span 0] / double($dbu)}] [expr {[lindex $span 1] / double($dbu)}]}]}"
close $spans

# write_abstract_lef closes every layer that holds a shape, M6 included, so
# its obstructions are replaced: M1 to M5 closed
set written [file join $::env(VIEWS) $partition.written.lef]
write_abstract_lef -bloat_occupied_layers $written
set source [open $written]
set text [read $source]
close $source
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n[join $obstructions \n]\n" text]} {
  error "no obstructions in the abstract of $partition"
}
set view [open [file join $::env(VIEWS) $partition.lef] w]
puts -nonewline $view $text
close $view
file delete $written
puts [format "Abstract of %s: %s x %s um, M6 open over %d bands, M5 over %d spans" $partition $width $height \
  [llength $bands] [llength $m5_open]]
