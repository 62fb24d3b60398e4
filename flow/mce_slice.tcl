# mce_slice: expansion slice partition

set design_top mce_slice
set synth_blackboxes {}
# The req_ready cone starts 545 ps into the cycle at the port, so ABC maps it
# against what is left rather than the whole period
set synth_keep_modules {mce_slice_group_select}
set synth_keep_delay_ps 250
set synth_period_ps 943
set planned_cells 19000

# Hardened views read at this level
set level_lefs {}
set level_libs {ss {} ff {}}

# Floorplan
set core_aspect 1.5
set core_utilization 0.44
set core_margin 2.16
set min_route_layer M2
set max_route_layer M6
# M5 straps at half the default pitch, as in the combiner: the slice's worst
# drop (VSS 1.14% against 0.8%, build/signoff/mce_slice on 97b8eda's layout)
# stood at the tree's delay buffers beside the emitter's slot registers,
# fed over the M1 and M2 rails from straps up to 2.7 um away
set m5_strap_pitch 2.7

# Clock tree: a gate whose port registers all come more than this before
# the mean at SS takes delay buffers in front of its clock pin (cts.tcl): a
# response output gate came 34 ps early and its registers held the worst
# setup paths, from rsp_ready
set port_gate_early_ps 12

# Placement
set place_density 0.55

# Scan: one chain on clk
set scan_chains {clk {scan_in scan_out}}
set place_options {}

# The first ECO round splits long fanouts on paths within its repair margin:
# the rsp_ready fanout (53 loads over 55 um behind one BUFx12f) had 163 ps of
# wire at the detailed route with 2 ps of slack, and -0.044 ns after the
# round laid every wire again
set eco_split_first_round 1
# The first round repairs to 20 ps: repaired to 10 ps (+0.009 ns) the
# slice ended that round at -0.004 ns once every wire was laid again
set eco_first_round_margin 20
