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

# Floorplan
set min_route_layer M2
set max_route_layer M7
set core_margin 1.08
set channel_width 12.0
set west_margin 16.2
set east_margin 4.32
set cut_fill 0.75

# Wires across the binding cut, at the east column's west edge. The result
# trunk and the table bus's shared beat reach both rows, so they cross twice.
set cut_wires [dict create \
  west_column_completions 664 \
  east_column_requester_completions 664 \
  east_column_combiner_links 534 \
  result_trunk 528 \
  table_bus 68 \
  clock_reset_and_test 12]

# Over the partitions only M7 and the M6 bands are open, and no cell pin
# needs access there, so those two layers hold back less than the rest
set route_adjustments {M6 0.10 M7 0.10}
# The global router's overflow iterations did not converge at the top
# (nine iterations, 2.5 minutes each): ten at most, then the detailed router
# takes what overflow is left
set route_congestion_iterations 10
set route_allow_congestion 1
# With that overflow the detailed router's first iterations take about an
# hour each at 8 threads, so it stops after the second, and the markers
# that are left stand as the route's result
set route_end_iteration 1

# Placement
set place_density 0.3
set place_options {}

# Scan: the top's clk registers on chain 5, its pclk registers on chain 6
set scan_chains {clk {scan_in[5] scan_out[5]} pclk {scan_in[6] scan_out[6]}}
