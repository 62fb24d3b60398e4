# mce_combiner: BF16 reduction partition

set design_top mce_combiner
set synth_blackboxes {}
set synth_period_ps 943
set planned_cells 20000

# A 16-lane build keeps each lane's copy of the loop-forward select apart
# (synth_keep_registers {c:$driver$g_lane*use_newest}): merged, one register
# drove all sixteen lanes' sum loops through a 142 ps buffer tree after
# global route (runs/route_combiner.rst). At 8 lanes the forward does not
# exist.

# Hardened views read at this level
set level_lefs {}
set level_libs {ss {} ff {}}

# Floorplan
set core_aspect 1.0
set core_utilization 0.52
set core_margin 2.16
set min_route_layer M2
set max_route_layer M6
# M5 straps at half the default pitch. The rows in the pin channel between
# the banks of a pair end at the banks' keep-outs and were fed only from a
# strap up to 4.5 um away, over 18 nm M1 and M2 rails (about 28 ohm/um
# together): the hold buffers and bank drivers there made the partition's
# worst drop (VSS 1.22% at the west edge of the lower pair's channel,
# build/signoff/mce_combiner on 0e583ae's layout, 0.8% allowed)
set m5_strap_pitch 2.7
# Clock nets route without the tree's non-default rules (global_route.tcl)
set route_clear_ndr 1
# Clock nets route on M4 to M6, the layers of the tree's wire estimate
# (after_place.tcl)
set clock_min_route_layer M4
# Two repair rounds at global route (global_route.tcl)
set route_repair_rounds 2

# Placement
set place_density 0.6
set place_options {}

# Scan: one chain on clk
set scan_chains {clk {scan_in scan_out}}

# The ECO stage splits no fanout in its second round: a split buffer there
# was legalized among four scan flops, and two M2 shorts at one of its
# loads stood through every clean-up of the partial route; without the
# split the second round repaired to +0.023 ns and routed 208 nets clean
# (runs/eco_stage.rst)
set eco_split_later_rounds 0

