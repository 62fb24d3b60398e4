# Synthesis: yosys -c flow/scripts/synth.tcl, with LEVEL, RTL_FILES and OUT_DIR set
yosys -import

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/platform.tcl
source $flow_dir/$::env(LEVEL).tcl
set out $::env(OUT_DIR)

# Kit cells and macros as black boxes
foreach lib [concat $synth_libs [lmap macro $kit_macros {macro_lib $macro}]] {
  read_liberty -lib $lib
}

# RTL; hardened partitions below this level stay black boxes
set slang_args [list --top $design_top --ignore-assertions]
set keep_modules [expr {[info exists synth_keep_modules] ? $synth_keep_modules : {}}]
if {[llength $keep_modules]} {
  lappend slang_args --best-effort-hierarchy
}
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# Modules that sit on a port-to-register path are mapped on their own, for
# depth, because ABC sees no input arrival times; the front end names each
# instance's module after its path, and the design is flattened after mapping
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# Registers that the level keeps apart although they hold equal values
# (synth_keep_registers, cell patterns after flattening): merged, one
# register would drive every copy's logic through a buffer tree
if {[info exists synth_keep_registers] && [llength $synth_keep_registers]} {
  if {[llength $keep_modules]} {
    error "synth_keep_registers flattens early and cannot be combined with synth_keep_modules"
  }
  yosys proc
  yosys flatten
  foreach pattern $synth_keep_registers {
    select -assert-min 1 $pattern
    setattr -set keep 1 $pattern
    log "Registers kept apart: $pattern"
    select -list $pattern
  }
}

# No FSM recoding, so that state registers keep their RTL names. These are
# synth's own coarse steps, except that memories are never widened and keep
# their registers outside the ports. Widening merged the slice's count words
# four to one and named their flops after the merged words. A read pointer
# folded into a read port came back from memory_map as an unnamed copy of
# the pointer, which the RTL does not have. Sign-off pairs registers with
# the RTL by name.
synth -flatten -top $design_top -nofsm -run :coarse
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden -nordff
opt_clean
synth -top $design_top -nofsm -run fine:check -noabc
opt -purge

# Register names: one wire a bit, and each flop named after its output
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops: positive-edge DFFHQNx1, which has the scan twin SDFHx1
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $synth_seq_lib {*}$dont_use_args
opt

# Logic: ABC maps for delay against the functional period
set abc_constr [file join $out abc.constr]
set constr [open $abc_constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.9"
close $constr
set lib_args {}
foreach lib $synth_libs {
  lappend lib_args -liberty $lib
}
setundef -zero
foreach module $keep_modules {
  abc {*}$lib_args {*}$dont_use_args -constr $abc_constr -D $synth_keep_delay_ps \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" "$module\$*"
}
abc {*}$lib_args {*}$dont_use_args -constr $abc_constr -D $synth_period_ps \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

foreach module $keep_modules {
  setattr -mod -unset keep_hierarchy "$module\$*"
}
if {[llength $keep_modules]} {
  yosys flatten
}
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

check -assert -mapped
file mkdir [file join $out reports]
set stat_file [file join $out reports 1_synth.stat]
tee -q -o $stat_file stat {*}$lib_args {*}[concat {*}[lmap macro $kit_macros {list -liberty [macro_lib $macro]}]]
write_verilog -noattr -noexpr -nohex -nodec [file join $out 1_synth.v]

# The hardened partitions below this level keep the parameters that the
# front end gave them, which OpenSTA's netlist reader refuses; they have
# their own netlists, so the instances drop them
if {[llength $synth_blackboxes]} {
  set netlist_file [file join $out 1_synth.v]
  set netlist [open $netlist_file]
  set text [read $netlist]
  close $netlist
  foreach module $synth_blackboxes {
    regsub -all "\n  $module #\\(\n.*?\n  \\) " $text "\n  $module " text
  }
  set netlist [open $netlist_file w]
  puts -nonewline $netlist $text
  close $netlist
}

# Cell count against the plan's estimate
set counts {cells 0 flops 0 clock_gates 0 buffers 0 inverters 0 macros 0}
set stat [open $stat_file]
while {[gets $stat line] >= 0} {
  if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
    dict set counts cells $count
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell]} {
    switch -glob $cell {
      DFF* - ASYNC* { dict incr counts flops $count }
      ICG* { dict incr counts clock_gates $count }
      BUF* { dict incr counts buffers $count }
      INV* { dict incr counts inverters $count }
      fake* { dict incr counts macros $count }
    }
  }
}
close $stat
set summary [open [file join $out reports 1_synth.summary] w]
dict for {name count} $counts {
  puts $summary "$name $count"
}
puts $summary "planned_cells $planned_cells"
puts $summary [format "cells_of_plan_pct %.0f" [expr {100.0 * [dict get $counts cells] / $planned_cells}]]
close $summary
