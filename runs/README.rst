Runs
====

Each row is one run of the flow in ``flow/`` (``make place-LEVEL``, then
``make cts-LEVEL``, ``route-LEVEL`` and ``final-LEVEL``), timed at SS for
setup and FF for hold, 5% derates (10% on the SRAMs) and 28/8 ps of
uncertainty. Clocks are ideal up to placement and propagated from the clock
tree on, with the port budgets counted from the registers' mean clock
arrival. The SRAM views are typical only, so every figure that rests on them
is an estimate. Overflow is that of the global route, and the DRC count is
the detailed router's.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Die (um)
     - Cell area (um2)
     - Utilization
   * - ``mce_slice``
     - scan enable at the functional period
     - placement
     - -1.005
     - -2,349
     - -0.012
     - not run
     - not run
     - 157.032 x 106.110
     - 5,066
     - 44.6%
   * - ``mce_slice``
     - scan enable over ten cycles, port buffers
     - placement
     - -0.201
     - -2.728
     - -0.014
     - not run
     - not run
     - 157.032 x 106.110
     - 5,099
     - 44.8%
   * - ``mce_slice``
     - with setup repair
     - placement
     - -0.051
     - -0.059
     - -0.014
     - not run
     - not run
     - 157.032 x 106.110
     - 5,090
     - 44.7%
   * - ``mce_slice``
     - pins placed again after a first global placement
     - placement
     - -0.079
     - -0.087
     - -0.014
     - not run
     - not run
     - 157.032 x 106.110
     - 5,085
     - 44.7%
   * - ``mce_slice``
     - RTL of a later hour (28,447 cells)
     - placement
     - -0.065
     - -0.065
     - -0.013
     - not run
     - not run
     - 157.032 x 106.110
     - 5,084
     - 44.7%
   * - ``mce_slice``
     - admission select kept whole, mapped against 250 ps
     - placement
     - -0.001
     - -0.001
     - -0.014
     - not run
     - not run
     - 157.032 x 106.110
     - 5,107
     - 44.8%
   * - ``mce_combiner``
     - without setup repair
     - placement
     - -0.048
     - -3.910
     - -0.008
     - not run
     - not run
     - 129.924 x 129.870
     - 7,560
     - 55.1%
   * - ``mce_combiner``
     - with setup repair
     - placement
     - -0.006
     - -0.080
     - -0.008
     - not run
     - not run
     - 129.924 x 129.870
     - 7,561
     - 55.1%
   * - ``mce_combiner``
     - pins placed again after a first global placement
     - placement
     - -0.005
     - -0.114
     - -0.004
     - not run
     - not run
     - 129.924 x 129.870
     - 7,551
     - 55.0%
   * - ``mce_combiner``
     - RTL of a later hour (43,905 cells)
     - placement
     - -0.001
     - -0.001
     - -0.006
     - not run
     - not run
     - 127.980 x 127.980
     - 7,111
     - 53.9%
   * - ``mce_combiner``
     - final RTL and synthesis script (commit 2c22872), 43,905 cells
     - placement
     - -0.001
     - -0.001
     - -0.006
     - not run
     - not run
     - 127.980 x 127.980
     - 7,111
     - 53.9%
   * - ``mce_top``
     - ``make place-mce_top``, partitions as abstracts of their placed
       databases
     - placement
     - 0.199
     - 0.000
     - 0.015
     - not run
     - not run
     - 503.820 x 251.910
     - 2,759
     - 68.5%
   * - ``mce_top``
     - spare width in the west margin, channels 12 um
     - placement
     - +0.212
     - 0.000
     - +0.016
     - not run
     - not run
     - 503.820 x 251.910
     - 2,741
     - 68.5%
   * - ``mce_combiner``
     - clock tree, SRAM clocks on a shared register leaf
     - clock tree
     - -0.010
     - -0.098
     - -0.028
     - not run
     - not run
     - 127.980 x 127.980
     - 8,405
     - 62.3%
   * - ``mce_combiner``
     - the same database routed globally
     - global route
     - -0.080
     - -8.380
     - -0.018
     - 0
     - not run
     - 127.980 x 127.980
     - 8,508
     - 63.0%

   * - ``mce_slice``
     - clock tree, nine gates for the wide registers (a9e44e2), flow of 7260a1f
     - clock tree
     - -0.030
     - -1.120
     - -0.008
     - not run
     - not run
     - 157.032 x 106.110
     - 6,197
     - 51.8%
   * - ``mce_slice``
     - the same, global route
     - global route
     - -0.020
     - -0.339
     - -0.006
     - 0
     - not run
     - 157.032 x 106.110
     - 6,399
     - 53.1%
   * - ``mce_slice``
     - the same, detailed route (19 iterations, 2 h 56 min)
     - detailed route
     - -0.020 (global-route estimate)
     - -0.339
     - -0.006
     - 0
     - 0
     - 157.032 x 106.110
     - 6,399
     - 53.1%
   * - ``mce_slice``
     - the same, final stage (f7c4eca), sign-off run build/signoff/mce_slice
     - GDS, full sign-off
     - -0.037 (sign-off)
     - see pending list
     - -0.0045 (sign-off)
     - 0
     - 2 DRC, 1 routing marker
     - 157.032 x 106.110
     - 6,319 (sign-off)
     - 53.1%
   * - ``mce_combiner``
     - clock tree, one forward-select register a lane, SRAM leaves a level higher
     - clock tree
     - -0.007
     - -0.049
     - -0.016
     - not run
     - not run
     - 127.980 x 127.980
     - 8,153
     - 60.9%
   * - ``mce_combiner``
     - the same, global route
     - global route
     - +0.005
     - 0.000
     - -0.000
     - 0
     - not run
     - 127.980 x 127.980
     - 8,201
     - 61.2%
   * - ``mce_combiner``
     - the same, detailed route
     - detailed route, not ended
     - not reached
     - not reached
     - not reached
     - 0
     - 10 to 14 from the 8th to the 24th iteration
     - 127.980 x 127.980
     - not reached
     - not reached
   * - ``mce_top``
     - views of the partitions' global-route databases, placed
     - placement
     - -0.126
     - -1.260
     - -0.021
     - not run
     - not run
     - 503.820 x 251.910
     - 2,451
     - 68.2%
   * - ``mce_top``
     - the same, clock tree with the partitions balanced
     - clock tree
     - -0.239
     - -91.870
     - -0.064
     - not run
     - not run
     - 503.820 x 251.910
     - 2,585
     - 68.3%
   * - ``mce_top``
     - the same, global route with ten overflow iterations
     - global route, not ended
     - not reached
     - not reached
     - not reached
     - not converged
     - not run
     - 503.820 x 251.910
     - not reached
     - not reached
   * - ``mce_slice``
     - second pass (flow of 59e0b85): SRAM straps, clock pin on a track
     - placement
     - -0.003
     - -0.008
     - -0.013
     - not run
     - not run
     - 157.032 x 106.110
     - 5,093
     - 44.7%
   * - ``mce_slice``
     - the same, chains stitched again by clock leaf
     - clock tree
     - -0.062
     - -1.689
     - +0.001
     - not run
     - not run
     - 157.032 x 106.110
     - 5,711
     - 48.7%
   * - ``mce_slice``
     - the same
     - global route
     - -0.068
     - -1.867
     - -0.005
     - 0
     - not run
     - 157.032 x 106.110
     - 5,759
     - 49.0%
   * - ``mce_slice``
     - the same, detailed route and final stage; sign-off build/signoff/mce_slice
     - final (GDS)
     - -0.060
     - sign-off
     - -0.0041
     - 0
     - 0
     - 157.032 x 106.110
     - 5,678
     - 49.0%
   * - ``mce_combiner``
     - second pass (flow of 59e0b85): SRAM straps, clock pin on a track
     - placement
     - -0.005
     - -0.027
     - -0.003
     - not run
     - not run
     - 127.764 x 127.710
     - 6,862
     - 52.4%
   * - ``mce_combiner``
     - the same, chains stitched again by clock leaf
     - clock tree
     - -0.009
     - -0.096
     - -0.015
     - not run
     - not run
     - 127.764 x 127.710
     - 7,683
     - 57.8%
   * - ``mce_combiner``
     - the same
     - global route
     - -0.001
     - -0.001
     - -0.003
     - 0
     - not run
     - 127.764 x 127.710
     - 7,747
     - 58.2%
   * - ``mce_combiner``
     - the same, detailed route (64 iterations) and final stage; sign-off build/signoff/mce_combiner
     - final (GDS)
     - +0.022
     - 0.000
     - -0.0014
     - 0
     - 1
     - 127.764 x 127.710
     - 7,670
     - 58.2%
   * - ``mce_top``
     - views of the second-pass partitions' global route, M6 closed by the top's blockages
     - placement
     - -0.109
     - -1.307
     - -0.022
     - not run
     - not run
     - 503.820 x 251.910
     - 2,393
     - 68.1%
   * - ``mce_top``
     - the same, partitions fed after the top's register tree
     - clock tree
     - -0.173
     - -41.396
     - -0.082
     - not run
     - not run
     - 503.820 x 251.910
     - 2,616
     - 68.3%
   * - ``mce_top``
     - the same, non-default rules off, ten overflow iterations
     - global route (repair stopped)
     - not timed
     - not timed
     - not timed
     - 17,286
     - not run
     - 503.820 x 251.910
     - 2,616
     - 68.3%
   * - ``mce_top``
     - global route as above, first detailed-route iteration only (scratch session), final stage
     - first GDS (57,045 router violations)
     - not timed
     - not timed
     - not timed
     - 17,286
     - 57,045
     - 503.820 x 251.910
     - 2,616
     - 68.3%
   * - ``mce_slice``
     - synthesis without memory widening, port-enabled gates skewed, 15 ps hold margin (flow of bd9ae12, stopped in detailed route and reverted)
     - clock tree
     - -0.047
     - -1.426
     - 0.000
     - not run
     - not run
     - 157.032 x 106.110
     - 5,785
     - 49.2%
   * - ``mce_top``
     - third pass: ingress and requester completion pins spread over their spans
     - placement
     - -0.103
     - -1.170
     - -0.023
     - not run
     - not run
     - 503.820 x 251.910
     - 2,401
     - 68.1%
   * - ``mce_top``
     - the same, scan outputs gated by ``test_mode``
     - clock tree
     - -0.221
     - -12.371
     - +0.001
     - not run
     - not run
     - 503.820 x 251.910
     - 2,618
     - 68.3%
   * - ``mce_top``
     - the same, ten overflow iterations
     - global route (no repair), timed on global-route parasitics
     - -0.549
     - -293.571
     - -0.263
     - 23,869
     - not run
     - 503.820 x 251.910
     - 2,618
     - 68.3%

   * - ``mce_top``
     - the same, two detailed-route iterations at 14 threads, final stage; sign-off build/signoff/mce_top
     - final (GDS)
     - -0.550
     - -274.7
     - -0.214 (SS), FF passes
     - 23,869
     - 28,760
     - 503.820 x 251.910
     - 2,618
     - 68.3%
   * - ``mce_top``
     - the same with the scan restitch fixed (dd6fb72), from the tree again; equiv, rtl and gatesim in build/so_fix
     - final (GDS)
     - not timed by sign-off
     - not timed by sign-off
     - not timed by sign-off
     - 23,522
     - 27,193
     - 503.820 x 251.910
     - 2,618
     - 68.3%
   * - ``mce_slice``
     - fourth pass: frozen pins and outline, one band with straps, gate enables from registers, memories unwidened (26,675 cells)
     - global route
     - -0.036
     - -0.179
     - -0.005
     - 0
     - running
     - 157.032 x 106.110
     - 5,836
     - 49.5%
   * - ``mce_slice``
     - the same from the clock tree with the flow of dd49265 (SRAM leaf buffers beside their taps, chains in tree order), after the first detailed route was killed for memory
     - global route
     - -0.021
     - -0.030
     - -0.005
     - 0
     - running
     - 157.032 x 106.110
     - 5,734
     - 48.9%
   * - ``mce_combiner``
     - fourth pass: 8 lanes (34,413 cells), pins on the south edge, frozen; a third of the height banded along the south edge; non-default rules kept
     - global route (stopped after three rounds of 50 iterations)
     - not timed
     - not timed
     - not timed
     - not reported
     - not run
     - 119.124 x 119.070
     - not reported
     - not reported
   * - ``mce_combiner``
     - the same without the in-loop forward, non-default rules taken off
     - global route (failed)
     - +0.009 at the tree
     - 0.000
     - +0.001
     - 137
     - not run
     - 119.124 x 119.070
     - 6,509
     - 57.9%
   * - ``mce_combiner``
     - the same, band split (24 um south, the rest north), clock tree of dd49265
     - global route
     - -0.059
     - -0.206
     - -0.122
     - 0
     - not run
     - 119.124 x 119.070
     - 6,468
     - 57.6%
   * - ``mce_top``
     - fourth pass, trial ``top_try``: replanned floorplan on the partitions' floorplan abstracts, the flow's placement
     - global route by hand, two iterations, no clock tree
     - not timed
     - not timed
     - not timed
     - 86,107
     - not run
     - 521.640 x 260.820
     - not reported
     - not reported
   * - ``mce_top``
     - trial ``top_exp2``: no port buffers, no repair at placement
     - the same
     - not timed
     - not timed
     - not timed
     - 65,174
     - not run
     - 521.640 x 260.820
     - not reported
     - not reported
   * - ``mce_top``
     - trial ``top_exp3``: as ``top_exp2``, placement not timing-driven
     - the same
     - not timed
     - not timed
     - not timed
     - 83,599
     - not run
     - 521.640 x 260.820
     - not reported
     - not reported
   * - ``mce_top``
     - trial ``top_exp5``: as ``top_exp3``, one result stage for each row
     - the same
     - not timed
     - not timed
     - not timed
     - 77,378
     - not run
     - 521.640 x 260.820
     - not reported
     - not reported
   * - ``mce_slice``
     - rebuilt at 561246b on frozen pins, 256-bit links
     - detailed route, 0 violations in 1 h 38 min
     - -0.021
     - -0.030
     - -0.005
     - 0
     - 0
     - 157.032 x 106.110
     - 5,734.1
     - 48.9%
   * - ``mce_combiner``
     - the same, 8 lanes
     - detailed route, 0 violations
     - 0.004
     - 0.000
     - 0.007
     - 0
     - 0
     - 119.124 x 119.070
     - 6,501.4
     - 57.9%
   * - ``mce_slice``
     - ECO stage on the row above (eco_stage.rst)
     - ECO detailed route stopped after 4 iterations
     - 0.005 after repair
     - not reported
     - 0.008 after repair
     - 0
     - 482
     - 157.032 x 106.110
     - not reported
     - not reported
   * - ``mce_combiner``
     - ECO stage on the row above (eco_stage.rst)
     - ECO detailed route stopped at iteration 11
     - 0.001 after repair
     - not reported
     - 0.008 after repair
     - 0
     - 16
     - 119.124 x 119.070
     - not reported
     - not reported
   * - ``mce_slice``
     - 128-bit links in two beats, 6f39ca3
     - global route
     - 0.002
     - 0.000
     - -0.008
     - 0
     - not run
     - 157.032 x 106.110
     - 5,482.9
     - 47.2%
   * - ``mce_combiner``
     - the same
     - global route
     - 0.002
     - 0.000
     - 0.008
     - 0
     - not run
     - 119.124 x 119.070
     - 6,306.9
     - 56.4%
   * - ``mce_slice``
     - 128-bit links, final stage from the detailed route (be61633)
     - final, sign-off (build/signoff/mce_slice)
     - -0.005
     - -0.019
     - -0.006
     - 0
     - 0
     - 157.032 x 106.110
     - 5,482.9
     - 47.2%
   * - ``mce_combiner``
     - the same
     - final, sign-off (build/signoff/mce_combiner)
     - 0.016
     - 0.000
     - 0.007
     - 0
     - 0
     - 119.124 x 119.070
     - 6,306.9
     - 56.4%
   * - ``mce_top``
     - 128-bit links, router-track plan (0d50fcc), ``trial12``
     - trial global route, 12 iterations, no clock tree
     - not timed
     - not timed
     - not timed
     - 3,369
     - not run
     - 523.260 x 261.630
     - 2,206.9
     - 61.4%
   * - ``mce_slice``
     - ``memory -nordff`` (f62c80d), then the ECO stage laying every wire
       again (0e583ae..e8f3a74), 8 threads
     - final
     - +0.010
     - 0.000
     - +0.007
     - 0
     - 0
     - 157.032 x 106.110
     - 5,452.4
     - 47.1%
   * - ``mce_combiner``
     - be61633's detailed route through the ECO stage laying every wire
       again (0e583ae), 8 threads
     - final
     - +0.015
     - 0.000
     - +0.008
     - 0
     - 0
     - 119.124 x 119.070
     - 6,309.5
     - 56.4%
   * - ``mce_combiner``
     - M5 straps at 2.7 um (8615c40), ECO stage (flow of b54788e), 6 threads
     - final
     - -0.022
     - -0.039
     - +0.007
     - 0
     - 0
     - 119.124 x 119.070
     - 6,304.6
     - 56.4%
   * - ``mce_top``
     - 128-bit links, flow of 2ce04c7, 6 threads
     - global route, repair
     - -0.873
     - not kept
     - -0.012
     - 2,574
     - not run
     - 523.260 x 261.630
     - 2,363.2 at the tree
     - 61.5% at the tree
   * - ``mce_combiner``
     - tree cells locked after the tree's repair (4a9fc10, 5033464), ECO
       stage with a second round routing only the changed nets (bd9c790),
       6 threads
     - final, sign-off (build/signoff/mce_combiner)
     - +0.023
     - 0.000
     - +0.008
     - 0
     - 0
     - 119.124 x 119.070
     - 6,305.5
     - 56.4%
   * - ``mce_slice``
     - clock gates above late port registers sized (5033464), M5 straps at
       2.7 um, 8 threads
     - detailed route, 0 violations
     - -0.002
     - -0.005
     - +0.001
     - 0
     - 0
     - 157.032 x 106.110
     - 5,449.8
     - 47.0%
   * - ``mce_slice``
     - the same through the ECO stage's first round (eco_stage.rst)
     - ECO round, every wire laid again, 0 violations
     - -0.044
     - -0.519
     - +0.008
     - 0
     - 0
     - 157.032 x 106.110
     - 5,452.9
     - 47.1%
   * - ``mce_combiner``
     - second late change on the signed-off combiner, every wire laid
       again from a new global route (eco_stage.rst)
     - ECO round, 0 violations
     - -0.120
     - -0.470
     - -0.008
     - 0
     - 0
     - 119.124 x 119.070
     - 6,311.7
     - 56.4%
   * - ``mce_combiner``
     - the same with the base's wires kept, then with the markers' nets
       routed again three times
     - ECO route stopped at 73 violations
     - +0.023 after repair
     - not reported
     - +0.008 after repair
     - 0
     - 73
     - 119.124 x 119.070
     - not reported
     - not reported
   * - ``mce_top``
     - c116503: repeaters for ``rsp0`` and ``rsp2`` in the west margin
       (top_groute.rst), ``make groute-mce_top VIEWS_PREBUILT=1``
     - global route stage
     - -0.037
     - -2.023
     - +0.008
     - 61 (M6)
     - not run
     - 522.72 x 261.36
     - 3,078.1
     - 62.2%
   * - ``mce_slice``
     - 70d0610: early clock gates delayed (port_skew.rst), synthesis to
       detailed route
     - detailed route, 0 violations; ECO round stopped on 2 M2 overflow
       (eco_stage.rst)
     - -0.015 (global route estimate)
     - -0.127
     - -0.011
     - 0
     - 0
     - 157.032 x 106.110
     - not read
     - not read
   * - ``mce_combiner``
     - second late change, base wires kept, clean-ups with the nets of the
       cells around the markers (8b50ca0)
     - ECO route at 71 violations after the second clean-up
     - +0.023 after repair
     - not reported
     - +0.008 after repair
     - 0
     - 71
     - 119.124 x 119.070
     - not reported
     - not reported
   * - ``mce_top``
     - trial route, c116503 with ``cpl2`` across the band of ``u_slice3``
       (top_groute.rst, The bands at the router's full capacity)
     - trial global route, 15 iterations
     - not timed
     - not timed
     - not timed
     - 68 (M6 66)
     - not run
     - 522.72 x 261.36
     - not read
     - not read
   * - ``mce_top``
     - trial route, and M5 over the partitions' bands closed by the top's
       own blockages (1ee3b4d)
     - trial global route, 15 iterations
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 522.72 x 261.36
     - not read
     - not read
   * - ``mce_top``
     - 2028351: the same, with the slice's clock figure 288.6 ps,
       ``make groute-mce_top VIEWS_PREBUILT=1``
     - global route stage
     - -0.077
     - -7.967
     - +0.008
     - 0
     - not run
     - 522.72 x 261.36
     - 2,885.1
     - 62.0%
   * - ``mce_combiner``
     - second late change, every wire laid again on the base's first-round
       guides (34bf86d, eco_stage.rst)
     - ECO stage, 0 violations
     - -0.118
     - -0.467
     - +0.007
     - 0
     - 0
     - 119.124 x 119.070
     - 6,311.7
     - 56.4%
   * - ``mce_combiner``
     - its second round, 258 nets routed with the other wires kept
     - ECO round stopped at 327 violations
     - +0.010 after repair
     - not reported
     - +0.008 after repair
     - 0
     - 327
     - 119.124 x 119.070
     - not reported
     - not reported
   * - ``mce_slice``
     - 70d0610: first ECO round on its detailed route, 25 nets split,
       every wire laid again (eco_stage.rst)
     - ECO round, 0 violations
     - +0.004
     - 0.000
     - +0.007
     - 0
     - 0
     - 157.032 x 106.110
     - not read
     - not read

Cell area counts standard cells and taps. Utilization counts them and the
macros over the core, so it is above the floorplan's target by what repair
added (44% for the slice, 52% for the combiner at the floorplan). At the
top the partitions count as macros, timed by their views (written from
their global-route databases up to the top's route, and from their final
databases for sign-off).

Records
-------

- ``slice_scan_enable.rst``: the scan enable strung into a buffer chain, and
  the flow's ten-cycle budget for the test controls.
- ``placement_first.rst``: the first placements of both partitions, the
  combiner's shared lane register and the slice's inputs that feed logic.
- ``check_floorplan_fault.rst``: the floorplan check failing on a database
  with a bank turned the wrong way, and on a missing file.
- ``ci_flow_faults.rst``: the flow stopping on each fault that CI looks for.
- ``route_combiner.rst``: the combiner's clock tree and route, setup repair
  bounded after the tree, the hold buffer limit and the SRAM clocks' leaf.
- ``slice_admission_path.rst``: the request header to ``req_ready`` path of
  the slice, four attempts in the RTL's form and the synthesis change that
  closed it.
- ``mce_top_place.rst``: the top's outline sized by the binding cut over
  four hand runs, then the same placement rebuilt by ``make place-mce_top``.
- ``route_partitions.rst``: both partitions from synthesis through detailed
  route, the three changes that their reports called for, the slice's final
  stage and its full sign-off run.
- ``top_route.rst``: the top's first pass on partition views, its clock
  balance against the partitions, and a global route that did not converge.
- ``route_second_pass.rst``: every level again from synthesis, with the
  chains stitched by clock leaf, SRAM straps, clock pins on a track, the
  partitions' M6 closed by the top's own blockages and their clocks fed
  after the top's tree; both partitions' full sign-off runs, the ECO stage
  that failed, and the top's global route.
- ``route_third_pass.rst``: the top's pins spread, its route stopped after
  two iterations, its first full sign-off, the scan restitch fault that it
  found, and the slice rebuild that was reverted.
- ``scan_shift.rst``, ``xcheck.rst``, ``flat_timing.rst`` and
  ``measure.rst``: the project's own checks, their development runs and the
  runs that show them failing on a bad input.
- ``top_replan.rst``: the top planned again region by region, the trial
  global routes of the replanned top, the partitions rebuilt on frozen pins,
  and the hold buffers by class.
- ``top_capacity.rst``: the replanned top's trial global routes, the cause of
  its overflow and the what-if of 128-bit links.
- ``eco_stage.rst``: the ECO stage through detailed route on both
  partitions, the faults that it found and its unconverged route, then
  every wire laid again, and the second round that routes only what it
  changed.
- ``port_skew.rst``: the slice's port registers pushed late by the
  legalization of its clock gates, and the gates sized up after it.
- ``crossing_entries.rst``: the top's static crossing entry narrowed to the
  combiner's constant status bits, and the crossing check on a stand-in of
  the top's netlist.

Pictures
--------

``mce_slice_place.png``, ``mce_combiner_place.png`` and
``mce_top_place.png`` show the last placed database of each level
(``make image-LEVEL``): cell density in blue, macros in dark blue, M6 bands
hatched in orange, pins in red. ``mce_slice_route.png`` and
``mce_combiner_route.png`` are the partitions' final databases with 128-bit
links (``make image-route-LEVEL``), drawn with the supply nets hidden, so the
M6 bands that the top keeps show as the shaded strips. ``mce_top_route.png``
is the top's first GDS from one detailed-route iteration, drawn from the GDS
with the grid, and ``mce_top_congestion.png`` the top's global route stage
of c116503, each gcell shaded by its busiest layer's guides against tracks
(``scripts/congestion_map.py``) with the router's reported gcells in dark
red.
