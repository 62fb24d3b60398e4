# Scan outputs gated by test_mode, so that they hold 0 in functional mode:
# a chain's last flop has no reset, and its output would stay unknown after
# reset. Every scan output port gets an AND2 beside it, whether a flop of
# this level or a partition's pin drives it.
proc gate_scan_outputs {} {
  set block [ord::get_db_block]
  set scan_gates 0
  set test_net [[$block findBTerm test_mode] getNet]
  foreach port [$block getBTerms] {
    if {![string match scan_out* [$port getName]]} {
      continue
    }
    set net [$port getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on [$port getName]"
    }
    set suffix [regsub -all {[^A-Za-z0-9]+} [$port getName] _]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] scan_out_gate_$suffix]
    set gated [odb::dbNet_create $block scan_out_gated_$suffix]
    $port disconnect
    $port connect $gated
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_net
    [$gate findITerm Y] connect $gated
    # Beside the port, so that the gate drives only the short wire to it
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr scan_gates
  }
  puts "Scan outputs gated by test_mode: $scan_gates"
  return $scan_gates
}
