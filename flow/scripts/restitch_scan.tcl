# Scan chains stitched again by clock leaf, once the clock tree is built.
#
# The chains were stitched by location after global placement, before any
# tree existed, so neighbouring flops of a chain often sat on different
# leaves, and hold repair put a buffer on most scan links (about 9,700 in
# the slice and 10,500 in the combiner at the clock tree stage). Here each
# chain visits its leaves one after another, and the flops of a leaf in
# nearest-neighbour order, so that most links join two flops of one leaf,
# whose clocks arrive together. The leaves follow the clock tree, each
# subtree whole and the nearest one next, so that a link between two leaves
# mostly joins siblings. Taken nearest leaf next, 997 of the slice's 1,134
# links between leaves joined different parents, with no common clock path
# to take the variation off, and 734 of them took hold buffers.
#
# Each chain keeps its ports, its clock and the buffers between its ports
# and its first and last flop. A synchronizer's first stage still goes right
# before the stage it feeds, so no chain ends on one. Buffers that served
# only the old links are removed.

# Driver instance of a net, or "" for a port or an undriven net
proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc restitch_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# The scan flop that drives a net through buffers alone, or ""
proc restitch_source_flop {net} {
  while {1} {
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] getName] eq $::scan_flop} {
      return $driver
    }
    if {![restitch_is_buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Input pins and ports that a net drives
proc restitch_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Buffers left driving nothing are removed, back along their inputs
proc restitch_sweep {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set driver [restitch_driver $net]
    if {$driver eq "" || ![restitch_is_buffer $driver]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

proc restitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest-neighbour order of items {key x y} from a point
proc restitch_order {items from} {
  set order {}
  set here $from
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [restitch_distance [lrange $item 1 2] $here]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    set here [lrange $item 1 2]
  }
  return $order
}

# Clock nets from the root down to a leaf: each net's driver leads up
# through its clock or data input
proc restitch_clock_path {net} {
  set path [list $net]
  while {1} {
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set path [linsert $path 0 $net]
  }
  return $path
}

# Leaves in the order of the clock tree: the subtrees below each net are
# visited whole, nearest subtree next, so that consecutive leaves share as
# much of their clock path as the tree allows. Items are {leaf x y path}.
proc restitch_tree_order {items depth from} {
  if {[llength $items] == 1} {
    return [list [lindex $items 0 0] [lrange [lindex $items 0] 1 2]]
  }
  set groups {}
  foreach item $items {
    set path [lindex $item 3]
    set key [expr {$depth < [llength $path] ? [lindex $path $depth] : [lindex $item 0]}]
    dict lappend groups $key $item
  }
  if {[dict size $groups] == 1} {
    return [restitch_tree_order $items [expr {$depth + 1}] $from]
  }
  set group_items {}
  dict for {key members} $groups {
    set sx 0
    set sy 0
    foreach member $members {
      incr sx [lindex $member 1]
      incr sy [lindex $member 2]
    }
    set n [llength $members]
    lappend group_items [list $key [expr {$sx / $n}] [expr {$sy / $n}]]
  }
  set ordered {}
  set here $from
  foreach key [restitch_order $group_items $here] {
    lassign [restitch_tree_order [dict get $groups $key] [expr {$depth + 1}] $here] leaves here
    lappend ordered {*}$leaves
  }
  return [list $ordered $here]
}

proc restitch_scan_by_leaf {} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::scan_flop} {
      dict lappend chains [clock_root [[$inst findITerm CLK] getNet]] $inst
    }
  }
  set total_links 0
  set total_leaves 0
  set total_removed 0
  dict for {root insts} $chains {
    if {![dict exists $::scan_chains $root]} {
      error "no scan chain is defined for clock $root"
    }
    lassign [dict get $::scan_chains $root] scan_in scan_out

    # The chain as it stands: its head net (what drives the first flop's
    # scan input) and the net of the last flop that leads to the scan output
    set head ""
    set old_inputs {}
    foreach inst $insts {
      set net [[$inst findITerm SI] getNet]
      lappend old_inputs [$net getName]
      if {[restitch_source_flop $net] eq ""} {
        if {$head ne ""} {
          error "chain $scan_in: two flops without a scan flop before them"
        }
        set head $net
      }
    }
    if {$head eq ""} {
      error "chain $scan_in: no head net"
    }
    set port [$block findBTerm $scan_out]
    set tail_net [$port getNet]
    set tail_pin ""
    set last [restitch_source_flop $tail_net]
    if {$last eq ""} {
      error "chain $scan_in: the scan output is not driven by a scan flop"
    }
    # The pin where the path to the port leaves the last flop's fanout:
    # back from the port along buffers that drive nothing else. Where the
    # buffer tree of the flop's output also feeds its functional loads, the
    # chain is cut off at that point, or the new last flop would take over
    # the old one's functional loads.
    set last_net [[$last findITerm QN] getNet]
    set tail_pin $port
    set net $tail_net
    while {$net ne $last_net && [restitch_loads $net] == 1} {
      set tail_pin [[restitch_driver $net] findITerm A]
      set net [$tail_pin getNet]
    }

    # Leaves and their flops; first stages wait for the flop they feed
    set leaves {}
    set first_stages {}
    foreach inst $insts {
      if {[string match *first_stage_reg* [$inst getName]]} {
        lappend first_stages $inst
        continue
      }
      lassign [$inst getLocation] x y
      dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst $x $y]
    }
    set leaf_items {}
    dict for {leaf flops} $leaves {
      set sx 0
      set sy 0
      foreach flop $flops {
        incr sx [lindex $flop 1]
        incr sy [lindex $flop 2]
      }
      set n [llength $flops]
      lappend leaf_items [list $leaf [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    set head_driver [restitch_driver $head]
    if {$head_driver ne ""} {
      set here [$head_driver getLocation]
    } else {
      set box [[lindex [$head getBTerms] 0] getBBox]
      set here [list [$box xMin] [$box yMin]]
    }
    set ordered {}
    set tree_items [lmap item $leaf_items {list {*}$item [restitch_clock_path [lindex $item 0]]}]
    foreach leaf [lindex [restitch_tree_order $tree_items 0 $here] 0] {
      set flops [restitch_order [dict get $leaves $leaf] $here]
      lappend ordered {*}$flops
      set here [[lindex $flops end] getLocation]
    }
    foreach first $first_stages {
      set next ""
      foreach iterm [[[$first findITerm QN] getNet] getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
          set next [$iterm getInst]
        }
      }
      set position [lsearch -exact $ordered $next]
      set ordered [linsert $ordered [expr {$position < 0 ? 0 : $position}] $first]
    }
    if {[llength $ordered] != [llength $insts]} {
      error "chain $scan_in: [llength $ordered] flops ordered of [llength $insts]"
    }

    # Stitch: the head feeds the first flop, each flop the next, the last
    # flop the old path to the scan output
    set previous $head
    foreach inst $ordered {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    if {$tail_pin eq $port} {
      $port disconnect
      $port connect $previous
    } else {
      $tail_pin disconnect
      $tail_pin connect $previous
    }
    set removed 0
    foreach name [lsort -unique $old_inputs] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        incr removed [restitch_sweep $net]
      }
    }
    incr total_links [llength $ordered]
    incr total_leaves [dict size $leaves]
    incr total_removed $removed
    puts "Scan chain $scan_in to $scan_out stitched again: [llength $ordered] flops on [dict size $leaves] leaves of clock $root, $removed link buffers removed"
  }
  return [list $total_links $total_leaves $total_removed]
}
