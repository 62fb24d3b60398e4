Second pass: every level from synthesis to GDS
=============================================

This pass rebuilt all three levels from synthesis with the flow of commit
f5403bb and the top's abstract change that follows it. The partitions ran
side by side at 8 threads each, the top at 4. Four findings of the first
pass were acted on before the run, and one more came out of it.

Scan chains stitched by clock leaf
----------------------------------

The chains were stitched by location after global placement, before the
tree existed, so neighbouring flops of a chain sat on different leaves and
hold repair buffered most scan links. ``flow/scripts/restitch_scan.tcl``
now stitches each chain again once the tree is built: leaf after leaf,
nearest leaf next, and the flops of a leaf in nearest-neighbour order. A
synchronizer's first stage still goes right before the stage it feeds.

.. code-block:: text

   Scan chain scan_in to scan_out stitched again: 8974 flops on 1113 leaves of clock clk, 0 link buffers removed
   [INFO RSZ-0032] Inserted 3269 hold buffers.            (slice; 9,705 in the first pass)
   Scan chain scan_in to scan_out stitched again: 9647 flops on 1648 leaves of clock clk, 0 link buffers removed
   [INFO RSZ-0032] Inserted 4228 hold buffers.            (combiner; 10,542 in the first pass)

.. list-table::
   :header-rows: 1

   * - Level, clock tree stage
     - Cells before
     - Cells after
     - Utilization before
     - Utilization after
   * - ``mce_slice``
     - 43,596
     - 37,080
     - 51.8%
     - 48.7%
   * - ``mce_combiner``
     - 60,558
     - 54,166
     - 60.9%
     - 57.8%

SRAM supply straps
------------------

Both partitions missed the 0.8% drop at an SRAM (slice 1.03% at the group
table, combiner 1.90% at a partial bank). An SRAM's M4 supply rails span its
width, 8.4 to 16.7 um, and the core's M5 straps at a 5.4 um pitch met them
once or twice. Each SRAM now has its own M5 straps at a 1.8 um pitch, tied
to M4 below and the core's M6 straps above. In the slice, the core's M5
pieces left in the 5.4 um between the group table and the banks reached no
M6 strap (``PDN-0178 Remaining channel (29.4000, 57.6960) - (51.3120,
60.7680) on M5``), so the slice's SRAM grids reach 2.8 um beyond the
macros vertically and close that gap.

Clock pins
----------

The partitions' clock pins were 48 nm wide and sat between M5 tracks, and
sign-off's deck found M5 spacing markers at each: against the router's
wires in the slice, against the neighbouring result pins in the combiner.
The pin now sits on an M5 track at the layer's width, and no other pin is
placed within 1 um of it.

The top's view of its partitions
--------------------------------

The first pass's global route of the top never converged, with most of its
overflow over the partitions. Its resource table gave M7 only 1.72 million
of the 3.48 million track segments that the die holds. Read with the
partitions taken out of the placed top, the same table gave M7 3.07 million
(the rest is the power straps), and with the partitions' abstracts written
without their M6 obstructions, 3.07 million again:

.. code-block:: text

   Layer     Direction    Original resources
   M7        Vertical     1715743     abstracts with M1 to M6 closed
   M7        Vertical     3069576     no partitions
   M7        Vertical     3069576     abstracts with M1 to M5 closed only

The global router closes a macro's layers next to its obstructed ones, so
M6 obstructions in an abstract closed M7 over the same spans, two thirds of
each slice. The abstracts now close M1 to M5 only. The spans of M6 that a
partition keeps (outside its bands) go into a file beside the abstract
(``views/PARTITION.m6_closed.tcl``), and the top's floorplan draws them as
routing blockages of the top over each partition. The detailed router
honours those as it honoured the obstructions.

Partition clocks at the top
---------------------------

As macro sinks, the partitions' clock pins made the tree builder balance
the top's registers against their insertion delay with 63 delay buffers,
and the top's port registers spread over 261 ps. The top's clock tree is
now built for its own registers alone. Each partition's clock pin is then
fed from the clock port by a chain of buffers about 100 um apart, and the
balance step sets the delays as before.

The slice
---------

The slice's detailed route ended clean after about 2 h 45 min at 8 threads
(0 violations, 0 antenna nets, 0 unrouted nets), and its final stage went
straight from that database. Its full sign-off run
(``signoff run signoff/mce_slice.toml --record``, build/signoff/mce_slice,
flow of 59e0b85) ends:

.. code-block:: text

   SIGNOFF OPEN mce_slice (not signed off): 24 passed; open: rtl, slack, clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (f7c4eca)
     - This pass
   * - IR drop
     - 1.03%
     - 0.65% (4.5 mV)
   * - DRC and routing markers
     - 2 M5.S.1 at the clock pin, 1 M4
     - none
   * - Setup at SS
     - -0.037 ns
     - -0.060 ns (``req_valid`` to the slot ingress gates)
   * - Hold at FF
     - -0.0045 ns
     - -0.0041 ns (17 scan links)
   * - Port register skew at SS
     - 53.8 ps
     - 52.1 ps (14 registers over 47.15)
   * - Mutants, slice draw
     - 24 of 30
     - 30 of 30, control 19 of 20
   * - Cells placed, cell area
     - 46,363, 6,319 um2
     - 34,978, 5,678 um2
   * - Power at TT
     - 31.8 mW
     - 31.7 mW

The scan shift of its final netlist passes with the chain stitched again
(``make scan-shift-mce_slice``: 8,974 flops, 117 s).

The ECO stage
-------------

The ECO stage was run on the slice's routed database to recover the setup
and hold misses. Two faults stopped it. Its repair read the SPEF that it had
just extracted but still warned ``EST-0027 no estimated parasitics. Using
wire load models.`` and then found no setup violation where sign-off finds
94. Its detailed route then went through track assignment for every net
(``Done with 162303 vertical wires``) over the existing wires, and stood at
``Completing 50% with 501724 violations`` when it was stopped. No level runs
the stage now (``ECO_LEVELS`` in ``mk/flow_route.mk``); the partitions'
misses stay listed.

The combiner
------------

The combiner's detailed route ran all 64 iterations and ended with one M4
spacing marker between ``bank_data[49]`` and the pin of the partial bank
``u_partial.g_bank[0].u_bank``. ``detail_route.tcl`` stops on it after
writing the database, and the final stage went on from that database. Its
full sign-off run (``signoff run signoff/mce_combiner.toml --record``,
build/signoff/mce_combiner) ends:

.. code-block:: text

   SIGNOFF OPEN mce_combiner (not signed off): 24 passed; open: routing, ir, slack

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (f7c4eca)
     - This pass
   * - IR drop
     - 1.90% at a partial bank
     - 1.07% (VSS) at a clock buffer beside the banks
   * - Routing markers
     - 2 M5 at the clock pin
     - 1 M4 at a bank pin
   * - Setup at SS, hold at FF
     - +0.011 ns, -0.0024 ns
     - +0.022 ns, -0.0014 ns (one scan link)
   * - ``scan_out`` port buffer
     - missing
     - passes
   * - Cell area
     - 8,124 um2
     - 7,670 um2

Its scan shift passes on the final netlist (9,647 flops).

The top
-------

With the abstracts and the clock feed changed, the top's clock tree put
every partition within 3.2 ps of its registers' mean at SS (27 delay
buffers), but its own port registers spread over 89 ps, and the stage ended
at -0.173 ns setup and -0.082 ns hold. The worst setup paths are the east
slices' ``rsp`` outputs crossing the die to the west edge
(``u_slice3/rsp_valid`` to ``rsp3_valid``, 350 ps of wire and repeaters).

The global route's first round of ten overflow iterations ended with two
clock nets' non-default rules dropped (``GRT-0273``) and a second round
started, as in the first pass. With the rules taken off every net at a
level with partitions, one round ran and ended at 17,286 overflow, 14,135
of it on M6:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1282786        483759           37.71%             8 /  1 / 14135
   M7             2695524        629682           23.36%             1 /  4 / 288
   Total          8814437       2770049           31.43%            21 / 18 / 17286

The repair that follows (``repair_design`` first) found 1,273 slew misses,
among them clock pins at 1.39 ns, on routes that detour round the
partitions, and had not finished its first pass after 70 minutes, so it was
stopped. A global route of the same database without that repair was run
by a copy of the stage's script outside the build folder to reach detailed
route; its incremental route after detailed placement ran for over half an
hour as well, and was stopped. ``global_route.tcl`` now leaves the repair
and the incremental route out at a level with partitions.

A scratch session then ran that global route (the same 17,286 overflow) and
the detailed router's first iteration alone (``-droute_end_iter 0``, 14
threads, 42 minutes), since the full route would not have ended within the
session. It ended with 57,045 violations, most of them on M6 and at the
partition edges:

.. code-block:: text

   router_violations 57045
   ('Short', 'M6') 2859    ('Lef58EolKeepOut', 'M6') 2759    ('Metal Spacing', 'M6') 2473
   ('Lef58EolKeepOut', 'M4') 2449    ('Lef58CutSpacingTable', 'V6') 2063    (first 36,995 markers of the report)

The final stage ran on that database with the partitions' final GDS merged
(``stream: wrote .../6_final.gds, 191 cells``, 1,260,306 filler cells), so
the top has a first, unclean GDS (``runs/mce_top_route.png``). The final
stage's own timing on its extracted parasitics, with the partitions'
global-route views, gave +0.040 ns setup at SS (``u_slice0`` to
``req0_ready``) and -0.122 ns hold; with shorts and open spacing left in the
route, neither figure means much yet. It is not in
the build folder's make state and has no sign-off run: the router's later
iterations, the top's sign-off in both modes, flat timing, the four-state
check and the measurements remain.
