# Common start of every OpenROAD stage: views, corners and level settings

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$level.tcl

set_thread_count $::env(FLOW_THREADS)

# Technology, cells and macros; later stages take them from the database
proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach macro $::kit_macros {
    read_lef [macro_lef $macro]
  }
  foreach lef $::level_lefs {
    read_lef $lef
  }
}

# Known harmless warnings of the kit's Liberty files
source [file join $platform_dir liberty_suppressions.tcl]

# Slow corner for setup, fast corner for hold; the SRAMs' typical view in both
define_corners {*}$corner_names
foreach corner $corner_names {
  set tag [dict get $corner_lib_tag $corner]
  foreach lib [kit_libs $tag $vt_flavours] {
    read_liberty -corner $corner $lib
  }
  foreach macro $kit_macros {
    read_liberty -corner $corner [macro_lib $macro]
  }
  foreach lib [dict get $level_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Supplies: cells added since the last stage join the global connections,
# then every supply pin must be on a net and each supply net in one piece
proc check_supplies {args} {
  global_connect
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are on no net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# Ports by name pattern, for a level's pin constraints
proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Stage reports go beside the databases
proc stage_report {name} {
  return [file join $::build_dir reports $name]
}
file mkdir [file join $build_dir reports]

# The flow reads the functional constraints with the test controls free.
# Any warning while reading (a name that matches nothing) stops the stage.
proc read_constraints {} {
  set_dont_use $::dont_use_cells
  set ::flow_test_free 1
  sta::redirect_string_begin
  read_sdc [file join $::flow_dir .. constraints $::level.func.sdc]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {[string match "*WARNING*" $warnings]} {
    error "the constraints name objects that do not exist"
  }
  source $::rc_script
}

# Unconstrained endpoints, unclocked registers, ports without delays and
# loops stop the stage. A level may name black-box masters in
# black_box_masters: an unconstrained endpoint whose every startpoint is a
# pin of one of them is counted and passed.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set problems [sta::redirect_string_end]
  if {[info exists ::black_box_masters] && [llength $::black_box_masters]} {
    set problems [pass_black_box_endpoints $problems $::black_box_masters]
  }
  puts -nonewline $problems
  if {[string trim $problems] ne ""} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

# Whether every startpoint of an endpoint is a pin of one of the masters
proc behind_black_box {name masters} {
  set endpoint [get_ports -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_pins -quiet $name]
  }
  if {$endpoint eq ""} {
    return 0
  }
  set starts [get_fanin -to $endpoint -startpoints_only -flat]
  if {$starts eq ""} {
    return 0
  }
  foreach start $starts {
    if {[sta::object_type $start] ne "Pin"} {
      return 0
    }
    if {[get_property [get_cells -of_objects $start] ref_name] ni $masters} {
      return 0
    }
  }
  return 1
}

# check_setup's report less the endpoints that only black boxes reach
proc pass_black_box_endpoints {problems masters} {
  set kept {}
  set left {}
  set passed 0
  set endpoints 0
  foreach line [split $problems "\n"] {
    if {[string match "Warning:*" $line]} {
      set endpoints [string match "*unconstrained endpoint*" $line]
      if {!$endpoints} {
        lappend kept $line
      }
    } elseif {$endpoints && [regexp {^\s+(\S+)$} $line -> name]} {
      if {[behind_black_box $name $masters]} {
        incr passed
      } else {
        lappend left "  $name"
      }
    } elseif {[string trim $line] ne ""} {
      lappend kept $line
    }
  }
  puts "check_setup: $passed unconstrained endpoints behind pins of [join $masters {, }]"
  if {[llength $left]} {
    lappend kept "Warning: [llength $left] unconstrained endpoints are not behind a black box." {*}$left
  }
  if {![llength $kept]} {
    return ""
  }
  return "[join $kept \n]\n"
}

proc set_layers {} {
  set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock $::min_route_layer-$::max_route_layer
}

proc load_stage {name} {
  read_db [file join $::build_dir $name.odb]
  read_constraints
  set_layers
}

# Clock root of a register: through clock gates back to a port
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
}
