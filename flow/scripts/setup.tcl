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
# loops stop the stage
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set problems [sta::redirect_string_end]
  puts -nonewline $problems
  if {[string trim $problems] ne ""} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

proc set_layers {} {
  set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock $::min_route_layer-$::max_route_layer
}

proc load_stage {name} {
  read_db [file join $::build_dir $name.odb]
  read_constraints
  set_layers
}
