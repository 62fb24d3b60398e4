# mce_top: top level, with the slices and the combiner as hardened partitions

set design_top mce_top
set synth_blackboxes {mce_slice mce_combiner}
set synth_period_ps 943
set planned_cells 10000

# Partition views, written into the build folder's views/ from each
# partition's global-route database (VIEW_STAGE in mk/flow.mk): abstract
# LEF, and a timing view at each corner with wires estimated from placement.
# Sign-off reads views of the final layouts instead.
set level_partitions {mce_slice mce_combiner}
set partition_view_stage 5_1_global_route
# Clock plan: the partitions' insertion delays at SS and FF in ps, on
# extracted parasitics: the combiner's from its final database (be61633
# build), the slice's from its detailed route of 70d0610 (the routed
# database extracted as its ECO stage does; its clock tree is final there).
# The tree balances the partition pins against these figures, so the top
# does not wait for the partitions' last stages, and the top's final stage
# fails when a partition's final database is more than the tolerance off
# them.
set partition_clock_stage 6_final
set partition_insertion {mce_slice {ss 288.6 ff 172.7} mce_combiner {ss 288.2 ff 169.9}}
set partition_insertion_tolerance 15
set level_lefs {}
set level_libs {ss {} ff {}}
if {[info exists build_dir]} {
  foreach master $level_partitions {
    lappend level_lefs [file join $build_dir views $master.lef]
    foreach corner {ss ff} {
      dict lappend level_libs $corner [file join $build_dir views ${master}_$corner.lib]
    }
  }
}

# A partition output that its own logic holds constant (reserved header
# bits, for one) has no arc in its timing view, so the top endpoints that it
# alone feeds are unconstrained. The constraint check passes those and
# still stops on any other.
set black_box_masters $level_partitions

# Floorplan. Channels stay below 12 um after place_macro has moved each
# partition by up to 24 nm onto the top's tracks; the west margin is a
# minimum, and the 2:1 die gives it the spare width.
set min_route_layer M2
set max_route_layer M7
set core_margin 1.08
set channel_width 11.95
set west_margin 16.2
set east_margin 6.48
set cut_fill 0.75
# The margins and the middle channel, mostly wires, take cells up to this
# density (percent) in global placement, so that buffers of the wires that
# leave the slices' south edges stay near them
set placement_blockage_density 20

# Over the partitions only M7 and the M6 bands are open, and no cell pin
# needs access there, so those two layers hold back less than the rest.
# Cell pins are reached from M2 and M3, so M4 and M5 hold back less too:
# that took a 12-iteration trial route from 3,369 to 2,976 overflow.
# M6 holds back nothing: a tenth floors its 8.9 tracks a gcell to 7, and
# after the repeaters nearly all overflow was M6 from layer assignment
# (record of the top's global route).
set route_adjustments {M4 0.15 M5 0.15 M6 0.0 M7 0.10}
# The region plan leaves every region at 75% or less, but the global route
# keeps about 3,000 overflow at the partitions' pin corners, one or two
# wires over in each of about 280 gcells, and its iterations grow slower
# without clearing them (a 50-iteration trial was in its 36th after three
# hours, runs/top_capacity.rst). It stops after 15 and leaves them to the
# detailed router.
set route_congestion_iterations 15
set route_allow_congestion 1
# Wire parasitics from placement are estimated before the constraints are
# read in the stages after the tree (after_place.tcl), so that the port
# budgets count from the registers' mean on wires: read on the bare tree,
# the reference register stood 66 to 86 ps after the mean at global route
set constraints_after_estimate 1
# Clock nets route without the tree's non-default rules (global_route.tcl)
set route_clear_ndr 1
# Clock nets route on M4 to M7 (after_place.tcl). On M2 and M3 a leaf that
# the tree had clustered across u_slice2 came out of global route 215 ps
# late at SS, and the registers' mean moved 113 ps after the tree's.
set clock_min_route_layer M4
# Design repair on placement estimates after the global route
# (global_route.tcl)
set route_repair_design_placement 1

# Placement. Buffers that placement adds stand on the straight line between
# their pins and are then legalized into the nearest channel, so their wires
# cross the partitions: with port buffers and repair, a trial global route
# left 86,107 overflow after two iterations, 65,174 without them
# (runs/top_replan.rst). The top repairs after global route instead, on the
# routed parasitics.
set place_density 0.3
set place_options {}
set place_buffer_ports 0
set place_repair 0

# Scan: the top's clk registers on chain 5, its pclk registers on chain 6
set scan_chains {clk {scan_in[5] scan_out[5]} pclk {scan_in[6] scan_out[6]}}
