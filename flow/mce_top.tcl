# mce_top: top level, with the slices and the combiner as hardened partitions

set design_top mce_top
set synth_blackboxes {mce_slice mce_combiner}
set synth_period_ps 943
set planned_cells 10000

# Partition abstracts, written into the build folder's views/ from each
# partition's placed database. No Liberty yet, so the partitions are black
# boxes to the timer at this level.
set level_lefs {}
if {[info exists build_dir]} {
  foreach master {mce_slice mce_combiner} {
    lappend level_lefs [file join $build_dir views $master.lef]
  }
}
set level_libs {ss {} ff {}}

# Without Liberty the partitions' outputs carry no arrival, so every top
# endpoint that only partition pins feed is unconstrained. The constraint
# check passes those and still stops on any other. Empty this once the
# partitions have timing views.
set black_box_masters {mce_slice mce_combiner}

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

# Placement
set place_density 0.3
set place_options {}

# Scan: the top's clk registers on chain 5, its pclk registers on chain 6
set scan_chains {clk {scan_in[5] scan_out[5]} pclk {scan_in[6] scan_out[6]}}
