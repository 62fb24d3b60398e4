# Late change on a built database: the new synthesis's changed cones copied
# in, new registers on existing clock leaves and scan chains

proc patch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc patch_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc patch_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Liberty views that the comparison needs: every flavour, SRAMs and blocks
proc patch_libraries {} {
  set libs [kit_libs SS $::vt_flavours]
  foreach macro $::kit_macros {
    lappend libs [macro_lib $macro]
  }
  lappend libs {*}[dict get $::level_libs ss]
  return $libs
}

# The net that an endpoint is reconnected at: back from the pin through
# buffers that serve it alone, so that hold and placement buffers stay
proc patch_target {net} {
  set target ""
  while {1} {
    set driver [patch_driver $net]
    if {$driver eq "" || [patch_loads $net] != 1} {
      return [list $net $target]
    }
    set inst [$driver getInst]
    if {![patch_is_buffer $inst]} {
      return [list $net $target]
    }
    set target [$inst findITerm A]
    set net [$target getNet]
  }
}

# Clock gate or port at the root of a register's clock, through buffers
proc patch_clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [patch_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return "gate [$inst getName]"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Dead logic behind nets that lost their loads, back to registers, SRAMs,
# clock gates and ports. Only the patch's own gates (removable, a dict of
# names) are removed. A cell of the database that lost its loads stays
# where it is, driving nothing, since the late changes hold the placement
# of every cell that was there before (the [frozen] placement item counts
# a removed cell as moved). Returns the counts removed and kept.
proc patch_sweep {nets removable} {
  set removed 0
  set kept {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net isSpecial] || [patch_loads $net] > 0} {
      continue
    }
    set driver [patch_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    if {![dict exists $removable [$inst getName]]} {
      dict set kept [$inst getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return [list $removed [dict size $kept]]
}

# Netlist without taps and fill, which have no function
proc patch_write_netlist {path} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $path
}

proc patch_location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# New cells start at the mean place of the placed cells and ports on their
# nets, in rounds, so that a gate whose nets are all new follows its
# neighbours
proc patch_places {insts} {
  set core [[ord::get_db_block] getCoreArea]
  set placed {}
  for {set round 0} {$round < 12 && [dict size $placed] < [llength $insts]} {incr round} {
    foreach inst $insts {
      if {[dict exists $placed [$inst getName]]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[$neighbour getPlacementStatus] ne "NONE" || [dict exists $placed [$neighbour getName]]} {
            lassign [patch_location $neighbour] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + [$box xMin]}]
          set sum_y [expr {$sum_y + [$box yMin]}]
          incr count
        }
      }
      # Inside the core, since a port's neighbours pull towards the edge
      if {$count} {
        set master [$inst getMaster]
        set x [expr {min(max($sum_x / $count, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($sum_y / $count, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  if {[dict size $placed] < [llength $insts]} {
    error "[expr {[llength $insts] - [dict size $placed]}] new cells have no placed neighbour"
  }
}

# The patch. The comparison writes its plan as Tcl lists: gates to copy,
# registers to add, nets whose loads move, endpoints to reconnect and
# registers to remove, with each net either one of the database (db) or a
# new one (new). The plan is proved against the new netlist before it is
# written, and the patched database is compared again afterwards.
proc eco_patch {name netlist} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set work [file join $::build_dir eco_$name]
  file mkdir $work

  patch_write_netlist [file join $work base.v]
  set plan [file join $work plan.tcl]
  exec python3 [file join $::flow_dir .. scripts eco_compare.py] --liberty {*}[patch_libraries] \
    --base [file join $work base.v] --new $netlist --plan $plan --prefix $name >@ stdout 2>@ stderr
  source $plan

  # New nets, then the nets of the database that the plan names
  set nets {}
  foreach gate $eco_plan_cells {
    foreach {pin reference} [lindex $gate 2] {
      lappend nets $reference
    }
  }
  foreach flop $eco_plan_flops {
    lassign $flop flop_name master source data output output_net
    lappend nets $data [list new $output_net]
  }
  foreach item [concat $eco_plan_reconnect $eco_plan_rewire] {
    lappend nets [lindex $item 1]
  }
  foreach item $eco_plan_rewire {
    lappend nets [list db [lindex $item 0]]
  }
  set net_of {}
  foreach reference $nets {
    set reference [list {*}$reference]
    lassign $reference kind net_name
    if {[dict exists $net_of $reference]} {
      continue
    }
    if {$kind eq "new"} {
      set net [odb::dbNet_create $block $net_name]
    } else {
      set net [$block findNet $net_name]
    }
    if {$net eq "NULL"} {
      error "the plan names net $net_name, which the database does not hold"
    }
    dict set net_of $reference $net
  }

  # Gates
  set added {}
  foreach gate $eco_plan_cells {
    lassign $gate gate_name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $gate_name]
    foreach {pin reference} $connections {
      [$inst findITerm $pin] connect [dict get $net_of [list {*}$reference]]
    }
    lappend added $inst
  }

  # Loads moved from a net inside the logic to its new function
  set lost {}
  foreach item $eco_plan_rewire {
    lassign $item old_name reference loads
    set net [dict get $net_of [list {*}$reference]]
    foreach load $loads {
      lassign $load inst_name pin
      set iterm [[$block findInst $inst_name] findITerm $pin]
      if {[$iterm getNet] ne [dict get $net_of [list db $old_name]]} {
        error "$inst_name/$pin is not on $old_name, as the plan says"
      }
      $iterm disconnect
      $iterm connect $net
    }
    lappend lost [dict get $net_of [list db $old_name]]
  }

  # Endpoints onto their new logic; the old nets are swept afterwards
  foreach item $eco_plan_reconnect {
    lassign $item endpoint reference
    set net [dict get $net_of [list {*}$reference]]
    if {[regexp {^pin:(.*)/([^/]+)$} $endpoint -> inst_name pin]} {
      set iterm [[$block findInst $inst_name] findITerm $pin]
      lassign [patch_target [$iterm getNet]] old target
      if {$target eq ""} {
        set target $iterm
      }
      $target disconnect
      $target connect $net
    } elseif {[regexp {^port:(.*)$} $endpoint -> port]} {
      set bterm [$block findBTerm $port]
      lassign [patch_target [$bterm getNet]] old target
      if {$target eq ""} {
        $bterm disconnect
        $bterm connect $net
      } else {
        $target disconnect
        $target connect $net
      }
    } else {
      error "unknown endpoint $endpoint"
    }
    lappend lost $old
  }

  # New registers as scan flops, beside their logic
  set scan_master [$db findMaster $::scan_flop]
  set flops {}
  foreach flop $eco_plan_flops {
    lassign $flop flop_name master source data output output_net
    set inst [odb::dbInst_create $block $scan_master $flop_name]
    [$inst findITerm D] connect [dict get $net_of [list {*}$data]]
    [$inst findITerm QN] connect [dict get $net_of [list new $output_net]]
    lappend flops [list $inst $source]
  }

  # Removed registers leave their chain joined round them
  foreach flop_name $eco_plan_removed {
    set inst [$block findInst $flop_name]
    set chain_in [[$inst findITerm SI] getNet]
    set chain_out [[$inst findITerm QN] getNet]
    foreach iterm [$chain_out getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $chain_in
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend lost [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    lappend lost $chain_out
  }

  # New gates that drive nothing are swept, or they would stay unplaced;
  # the plan should leave none. Cells of the database behind the nets that
  # lost their loads stay in place.
  set added_names {}
  set removable {}
  foreach inst $added {
    lappend added_names [$inst getName]
    dict set removable [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend lost [$iterm getNet]
      }
    }
  }
  lassign [patch_sweep $lost $removable] swept dead_kept
  set added {}
  foreach inst_name $added_names {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      lappend added $inst
    }
  }

  patch_places [concat $added [lmap flop $flops {lindex $flop 0}]]

  # Each new register joins the clock leaf of the nearest register on the
  # same clock gate, and the scan chain right before that register, so that
  # its scan link stays on one leaf
  set new_registers {}
  foreach flop $flops {
    dict set new_registers [[lindex $flop 0] getName] 1
  }
  set sources {}
  set registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::scan_flop || [dict exists $new_registers [$inst getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      continue
    }
    if {![dict exists $sources [$clock getName]]} {
      dict set sources [$clock getName] [patch_clock_source $clock]
    }
    dict lappend registers [dict get $sources [$clock getName]] $inst
  }
  set on_leaves 0
  foreach flop $flops {
    lassign $flop inst source
    if {![dict exists $registers $source]} {
      error "no register of the database is clocked from $source, as [$inst getName] is"
    }
    lassign [patch_location $inst] x y
    set best ""
    set best_distance -1
    foreach other [dict get $registers $source] {
      if {[regexp {sync|u_reset} [$other getName]]} {
        continue
      }
      lassign [patch_location $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    set leaf [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    set chain [[$best findITerm SI] getNet]
    [$inst findITerm SI] connect $chain
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect [[$inst findITerm QN] getNet]
    incr on_leaves
    puts [format "ECO register %s: clock leaf %s and scan link before %s, %.1f um away" [$inst getName] \
      [$leaf getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }

  puts [format "ECO %s: %d gates and %d registers added, loads of %d nets moved, %d endpoints reconnected, %d registers removed, %d new gates swept, %d cells of the database left driving nothing" \
    $name [llength $added] [llength $flops] [llength $eco_plan_rewire] [llength $eco_plan_reconnect] \
    [llength $eco_plan_removed] $swept $dead_kept]

  # The patched database against the new netlist, as the plan was made
  patch_write_netlist [file join $work patched.v]
  exec python3 [file join $::flow_dir .. scripts eco_compare.py] --liberty {*}[patch_libraries] \
    --base [file join $work patched.v] --new $netlist --check >@ stdout 2>@ stderr

  return [list patch_gates [llength $added] patch_registers [llength $flops] \
    patch_moved_nets [llength $eco_plan_rewire] patch_endpoints [llength $eco_plan_reconnect] patch_removed_registers [llength $eco_plan_removed] \
    patch_swept $swept patch_dead_kept $dead_kept registers_on_existing_leaves $on_leaves]
}
