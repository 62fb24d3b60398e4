# Flat timing of mce_top with its partitions' own netlists and parasitics, one mode and one corner a session:
# MODE=func CORNER=SS REPORT=build/flat_timing/func_SS.rpt sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/platform.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report_path $::env(REPORT)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
set development [expr {[info exists ::env(DEVELOPMENT)] ? $::env(DEVELOPMENT) : ""}]
if {$parasitics eq "none" && $development eq ""} {
  set development "no parasitics"
}
if {$corner ni {SS FF} || $mode ni {func shift} || $parasitics ni {extracted none}} {
  puts "flat_timing: MODE must be func or shift, CORNER SS or FF, PARASITICS extracted or none"
  exit 2
}
set side [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]

set levels {mce_slice mce_combiner mce_top}
set partitions {u_slice0 mce_slice u_slice1 mce_slice u_slice2 mce_slice u_slice3 mce_slice u_combiner mce_combiner}

# Report lines, problems that stop the run, and the figures for measure.py
set started [clock milliseconds]
set lines {}
set problems {}
proc note {text} {
  lappend ::lines $text
}
proc problem {text} {
  lappend ::problems $text
  lappend ::lines "ERROR: $text"
}
proc step {name} {
  lappend ::lines [format "%s (%.0f s)" $name [expr {([clock milliseconds] - $::started) / 1000.0}]]
}
proc figure {name value} {
  lappend ::lines "figure $name $value"
}

proc finish {} {
  global mode corner check development problems report_path
  if {[llength $problems]} {
    set verdict ERROR
    set status 2
  } elseif {$development ne ""} {
    set verdict "NOT A CHECK (development run: $development)"
    set status 0
  } elseif {$::worst_ns < 0} {
    set verdict FAIL
    set status 1
  } else {
    set verdict PASS
    set status 0
  }
  if {[info exists ::summary]} {
    set text "flat_timing $mode $corner: $::summary: $verdict"
  } else {
    set count [llength $problems]
    set text "flat_timing $mode $corner: $count error[expr {$count == 1 ? {} : {s}}], first: [lindex $problems 0]: $verdict"
  }
  file mkdir [file dirname $report_path]
  set file [open $report_path w]
  puts $file $text
  puts $file [join $::lines \n]
  close $file
  puts $text
  exit $status
}

# Messages of one command, returned as text
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "Error: $message\n"
  }
  return $text
}

proc warnings_in {text} {
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

# Inputs: each level's final netlist and parasitics from its sign-off run
note "inputs"
foreach level $levels {
  set out [expr {[info exists ::env(OUT_$level)] ? $::env(OUT_$level) : "build/signoff/$level"}]
  dict set netlist $level [file join $out layout final.v]
  dict set spef $level [file join $out parasitics $corner.spef]
  set files [list [dict get $netlist $level]]
  if {$parasitics eq "extracted"} {
    lappend files [dict get $spef $level]
  }
  foreach path $files {
    if {![file isfile $path] || [file size $path] == 0} {
      problem "missing input $path"
    } else {
      note "  $path ([file size $path] bytes, [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}])"
    }
  }
}
if {$development ne ""} {
  note "DEVELOPMENT RUN ($development): the figures below are not a check"
}
if {[llength $problems]} {
  finish
}

# Kit cells and SRAMs at this corner only; the partitions enter as netlists
suppress_msg 1212
foreach lib [kit_libs $corner $vt_flavours] {
  read_liberty $lib
}
foreach macro $kit_macros {
  read_liberty [macro_lib $macro]
}
foreach level $levels {
  set text [captured {read_verilog [dict get $netlist $level]}]
  foreach warning [warnings_in $text] {
    problem "reading [dict get $netlist $level]: $warning"
  }
}
set text [captured {link_design mce_top}]
foreach warning [warnings_in $text] {
  problem "link: $warning"
}
if {[llength $problems]} {
  finish
}

# Every partition instance is linked to its netlist, not to a timing view
step "link"
foreach {instance master} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    problem "instance $instance ($master) is not in the top netlist"
    continue
  }
  set reference [get_property $cell ref_name]
  set leaves [llength [get_cells -quiet $instance/*]]
  if {$reference ne $master || ![get_property $cell is_hierarchical] || $leaves == 0} {
    problem "instance $instance is linked to $reference with $leaves cells, not to the $master netlist"
    continue
  }
  note "  $instance: $master netlist, $leaves cells"
}
foreach master {mce_slice mce_combiner} {
  if {[get_lib_cells -quiet */$master] ne ""} {
    problem "a Liberty view of $master is loaded"
  }
}
if {[llength $problems]} {
  finish
}

# Parasitics: the top's first, then each partition's under its instance.
# A partition net that reaches a port joins the top net's network at the
# partition pin; read the other way round, the top's file replaces those
# networks and the partition side of every boundary net is lost.
proc read_parasitics {path instance} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  if {$instance eq ""} {
    set text [captured {read_spef $path}]
  } else {
    set text [captured {read_spef -path $instance $path}]
  }
  sta::set_path_divider /
  return $text
}

if {$parasitics eq "extracted"} {
  step "parasitics"
  set reads [list {} [dict get $spef mce_top]]
  foreach {instance master} $partitions {
    lappend reads $instance [dict get $spef $master]
  }
  foreach {instance path} $reads {
    set warnings [warnings_in [read_parasitics $path $instance]]
    foreach warning [lrange $warnings 0 9] {
      problem "reading $path[expr {$instance eq {} ? {} : " at $instance"}]: $warning"
    }
    if {[llength $warnings] > 10} {
      problem "reading $path: [expr {[llength $warnings] - 10}] more warnings"
    }
    note "  [expr {$instance eq {} ? {mce_top} : $instance}]: $path, [llength $warnings] warnings"
  }

  proc leaf_loads {pin} {
    set count 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && [$other is_leaf]} {
        incr count
      }
    }
    $connected finish
    return $count
  }

  # Drivers whose nets the files leave out. A driver with no load has
  # nothing to annotate. A tie cell can drive several partition ports,
  # which the top wires as separate nets, and the timer keys parasitics by
  # one of them; such a net is constant and carries no timing.
  set drivers 0
  set iterator [sta::leaf_instance_iterator]
  while {[$iterator has_next]} {
    set pins [[$iterator next] pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_driver]} {
        incr drivers
      }
    }
    $pins finish
  }
  $iterator finish
  incr drivers [llength [all_inputs]]
  set text [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    problem "report_parasitic_annotation gave no counts"
    finish
  }
  set kind ""
  set exempt 0
  set listed {}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} {
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$kind eq "unannotated"} {
      if {$pin ne "" && [leaf_loads $pin] == 0} {
        incr exempt
        continue
      }
    } elseif {$pin ne "" && ![$pin is_top_level_port]
              && [string match "TIE*" [get_property [$pin instance] ref_name]]} {
      incr exempt
      continue
    }
    lappend listed "$kind driver $name"
  }
  set annotated [expr {100.0 * ($drivers - $unannotated - $partial) / $drivers}]
  note [format "  %d drivers: %d unannotated, %d partially annotated, %d of them without loads or tied; %.3f%% annotated" \
    $drivers $unannotated $partial $exempt $annotated]
  figure annotated_pct [format %.3f $annotated]
  foreach item [lrange $listed 0 19] {
    problem "parasitics leave out the $item"
  }
  if {[llength $listed] > 20} {
    problem "parasitics leave out [expr {[llength $listed] - 20}] more drivers"
  }
  if {[llength $problems]} {
    finish
  }
} else {
  note "parasitics: none read (development run)"
  figure annotated_pct 0
}

# Constraints of the top in this mode, with the tree built. The SRAMs have
# a typical view only, so they carry the partitions' doubled derate.
step "constraints"
set ::clock_tree_built 1
set text [captured {read_sdc constraints/mce_top.$mode.sdc}]
foreach warning [warnings_in $text] {
  problem "constraints/mce_top.$mode.sdc: $warning"
}
set text [captured {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
  set_propagated_clock [all_clocks]
}]
foreach warning [warnings_in $text] {
  problem "derates and clocks: $warning"
}
if {[llength $problems]} {
  finish
}

# The kit's clock gate has a conditional falling arc for an enabled gate
# beside its unconditional one, so once its enable or test enable is a
# constant 1 (scan shift holds the test enable) the timer drops the
# unconditional arc and passes no rising edge. A constant 1 on those pins
# is set to don't care, so that the registers behind the gate stay timed.
set held {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  foreach name {ENA SE} {
    set pin [get_pins -quiet [get_full_name $gate]/$name]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
}
if {[llength $held]} {
  suppress_msg 1521
  set_logic_dc $held
}
note "clock gate enables held at 1, set to don't care: [llength $held]"

# Worst and total slack at this corner's check
step "timing"
set scale [expr {[sta::unit_scale time] * 1e9}]
set text [captured {report_worst_slack -$side -digits 4}]
if {![regexp -line {^worst slack (?:max |min )?(-?[0-9.]+(?:e[-+]?\d+)?)\s*$} $text -> worst]} {
  problem "report_worst_slack gave no figure: [string trim $text]"
  finish
}
set text [captured {report_tns -$side -digits 4}]
if {![regexp -line {^tns (?:max |min )?(-?[0-9.]+(?:e[-+]?\d+)?)\s*$} $text -> total]} {
  problem "report_tns gave no figure: [string trim $text]"
  finish
}
set worst_ns [expr {$worst * $scale}]
set total_ns [expr {$total * $scale}]
figure ${check}_wns_ns [format %.4f $worst_ns]
figure ${check}_tns_ns [format %.4f $total_ns]

# Failing endpoints by the levels that a path starts and ends in
proc level_of {pin} {
  set instance [lindex [split [get_full_name $pin] /] 0]
  if {[dict exists $::partitions $instance]} {
    return $instance
  }
  return mce_top
}
set limit 20000
set ends [find_timing_paths -path_delay $side -group_path_count $limit -endpoint_path_count 1 -slack_max 0]
set failing {}
foreach end $ends {
  set key "[level_of [get_property $end startpoint]] to [level_of [get_property $end endpoint]]"
  dict lappend failing $key [get_property $end slack]
}
step "$check: worst slack [format %.4f $worst_ns] ns, total negative slack [format %.4f $total_ns] ns, [llength $ends] failing endpoints[expr {[llength $ends] >= $limit ? { or more} : {}}]"
figure ${check}_failing_endpoints [llength $ends]
dict for {key slacks} $failing {
  note [format "  %-26s %6d endpoints, worst %.4f ns" $key [llength $slacks] [expr {[tcl::mathfunc::min {*}$slacks] * $scale}]]
}

# Clock arrival at the registers of each level: insertion delay from the
# clock port, midway between early and late, as the port budgets count it
step "clock arrival at registers, ps (count, min, mean, max)"
set arrivals [::clock_arrival::latencies]
set level_means {}
dict for {clock pins} $arrivals {
  set by_level {}
  dict for {pin corners} $pins {
    dict lappend by_level [level_of $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  foreach level [lsort [dict keys $by_level]] {
    set times [dict get $by_level $level]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    note [format "  %-5s %-10s %6d %8.1f %8.1f %8.1f" $clock $level [llength $times] $low $mean $high]
    figure ${clock}_mean_ps_$level [format %.1f $mean]
    figure ${clock}_spread_ps_$level [format %.1f [expr {$high - $low}]]
    dict set level_means $clock $level $mean
  }
}
set reached {}
dict for {clock pins} $arrivals {
  foreach pin [dict keys $pins] {
    dict set reached [get_full_name $pin] 1
  }
}
set unreached {}
foreach pin [all_registers -clock_pins] {
  if {![string match "ICG*" [get_property [$pin instance] ref_name]] && ![dict exists $reached [get_full_name $pin]]} {
    lappend unreached [get_full_name $pin]
  }
}
note "  registers that no clock edge reaches: [llength $unreached]"
figure unclocked_registers [llength $unreached]
foreach name [lrange $unreached 0 9] {
  problem "no clock edge reaches $name"
}
if {[llength $unreached] > 10} {
  problem "no clock edge reaches [expr {[llength $unreached] - 10}] more registers"
}
if {![dict exists $level_means clk]} {
  problem "no register arrival of clk was found"
  finish
}
set means [dict values [dict get $level_means clk]]
set level_skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
figure clk_level_skew_ps [format %.1f $level_skew]
note [format "  clk: level means from %.1f to %.1f ps, %.1f ps apart" \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $level_skew]

# The worst paths in full, clock tree included
step "worst paths"
note [captured {report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}]

set summary [format "%s WNS %.4f ns, TNS %.4f ns, %d failing endpoints; clk level means %.1f ps apart" \
  $check $worst_ns $total_ns [llength $ends] $level_skew]
if {$parasitics eq "extracted"} {
  append summary [format "; %.3f%% of drivers annotated" $annotated]
} else {
  append summary "; no parasitics"
}
finish
