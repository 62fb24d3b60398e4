ECO stage on the routed partitions
==================================

The ECO stage (``flow/scripts/eco.tcl``, ``make eco-LEVEL``) takes a routed
database, reads its extracted parasitics at each corner, repairs what is left
(port buffers, slew and capacitance, setup without new buffers, hold), places
only the new and resized cells, routes the changed nets globally and then in
detail, and writes ``5_2_eco.odb``. These runs took it through the detailed
route for the first time, on both partitions as rebuilt on frozen pins with
256-bit links (main at 561246b, layouts in ``build/``, 8 threads). They came
before the links were cut to 128 bits, so their figures are of that RTL.

Repair
------

Four runs on the combiner found three faults of the stage before its repair
ran through:

.. list-table::
   :header-rows: 1

   * - Run
     - Stopped at
     - Cause and fix
   * - 1
     - ``[ERROR EST-0104] inconsistent parasitics state`` in ``repair_design``
     - the output buffer on ``scan_out`` was added by odb after the
       parasitics were read; the port buffers now go in first (a9f74f8)
   * - 2
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       '_55450_/Y'``
     - ``repair_design`` took new nets' parasitics from global routes rebuilt
       out of the routed database; it now runs before that source is set
       (e0d452e)
   * - 3
     - ``[ERROR RSZ-3006] Failed to insert buffer before loads for net
       net4847``
     - the net feeds the write data of two partial banks, which the stage had
       marked dont_touch with the clock tree; only the tree's cells are
       marked now (0b5635e)
   * - 4
     - repair through; detailed route stopped by hand
     - below

.. list-table:: Repair on the extracted parasitics
   :header-rows: 1

   * - Figure
     - ``mce_combiner``
     - ``mce_slice``
   * - setup WNS before and after repair (SS)
     - -0.025 to +0.001 ns
     - -0.015 to +0.005 ns
   * - hold WNS before and after repair (FF)
     - -0.004 to +0.008 ns
     - +0.001 to +0.008 ns
   * - cells added (setup, hold)
     - 21, 68
     - 1, 53
   * - cells resized
     - 9
     - 4
   * - placed cells moved
     - 0 of 40,626
     - 0 of 32,983
   * - frozen cells or pins changed
     - 0
     - 0
   * - nets routed again, incremental global route overflow
     - 199, 0
     - 123, 0

Repair closes both partitions' timing on the extracted wires with 89 and 54
new cells and moves no placed cell.

Detailed route
--------------

The combiner's route did not converge:

.. code-block:: text

   Number of violations = 997.    (iteration 0)
   Number of violations = 86.
   Number of violations = 42.
   Number of violations = 25.
   Number of violations = 25.
   Number of violations = 16.     (iteration 5)
   Number of violations = 16.     (iterations 6, 7 and 10)
   elapsed time = 00:04:22, memory = 28010.16 (MB).

It stood at 16 violations from its fifth iteration, at 28 GB, twice the
memory of the partition's own detailed route, and was stopped after about
30 minutes. The stage now ends its route after twenty iterations and keeps
the database with the markers (``5_2_eco_failed.odb``); where the 16 stand
has not been looked at.

The slice's route stopped before its first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_track.u_result_queue.g_place\[2\].place\[191\]_reg/SE does not have access point

The stage's answer, the pin's net routed again, gave the same error. A
second run (676ebe0), with a site of padding each side of every new cell
and new cells beside the pin moved away, gave it again: no new cell stood
within 1 um of the flop. A third run (34e7698) also took the wires of the
nets of every cell within 0.5 um of the pin (47 nets), and the pin then had
access. Its route went 1,346, 552, 508 and 482 violations in four
iterations of 7 to 14 minutes each, and was stopped after 44 minutes to
free memory for the rebuild with 128-bit links.

Result
------

The stage's repair works on routed databases; its detailed route does not
yet finish in useful time, so ``make final-LEVEL`` goes from the detailed
route straight to the final stage again and the ECO stage stays beside it.
Not run: the stage's fill, extraction and timing after the route, the final
stage from its database, sign-off on it, and the late changes through it.

Every wire laid again
---------------------

The stage now takes every signal wire away after the incremental global
route and lets the detailed router lay them all again on their guides
(``eco_reroute_all``, 0e583ae). Repair keeps margins for that route: 10 ps
of setup, 10% of slew and capacitance. A first run on the combiner's
128-bit-link layout (be61633's detailed route) stopped in ``repair_design``
on the margin (``RSZ-3006`` on the test enable of the upper-half clock
gates, whose marked ``SE`` pins refuse a buffer), so the nets into the
tree's cells are now kept as they are with the cells. The second run
(``make eco-mce_combiner``, 8 threads):

.. code-block:: text

   ECO before repair: setup WNS 0.016 ns, hold WNS 0.006 ns
   [INFO RSZ-0034] Found 6 slew violations.
   ECO after repair: setup WNS 0.016 ns, hold WNS 0.008 ns
   ECO setup repair: 6 instances added, 6 moved by legalization
   ECO hold repair: 18 instances added, 15 moved by legalization
   ECO moved: 0 of 36873 placed instances (0.00%)
   ECO: incremental global route overflow 0
   ECO: wires of all 37201 routed signal nets taken away, 0 nets without guides
   violations by iteration: 12726 1480 887 30 1 1 0
   elapsed time = 00:21:18, peak = 17129.38 (MB)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mce_combiner``
   * - setup WNS, extracted, SS (before, after)
     - +0.016, +0.015 ns
   * - hold WNS, extracted, FF (before, after)
     - +0.006, +0.008 ns
   * - cells added, moved
     - 24, 0
   * - router violations, unrouted nets
     - 0, 0
   * - stage time
     - 26 minutes

The route converged in seven iterations and 21 minutes, against the
partition's own detailed route of 40 to 60 minutes, at the same memory.
Both partitions now go through the stage before their final stage
(``ECO_LEVELS``), and its database is the start of the late changes.

The slice through the stage
---------------------------

The slice rebuilt with ``memory -nordff`` (f62c80d) went from its detailed
route through the stage (``make signoff-mce_slice``, 8 threads, 67
minutes):

.. code-block:: text

   ECO before repair: setup WNS -0.039 ns, hold WNS 0.002 ns
   ECO after repair: setup WNS 0.001 ns, hold WNS 0.008 ns
   ECO setup repair: 7 instances added, 7 moved by legalization
   ECO hold repair: 90 instances added, 88 moved by legalization
   ECO moved: 2 of 31616 placed instances (0.01%)
   ECO: wires of all 31538 routed signal nets taken away, 0 nets without guides
   violations by iteration: 15289 2712 2003 152 44 13 6 6 0
   elapsed time = 01:03:17, peak = 16944.47 (MB)

After the route the stage read setup +0.010 ns and hold +0.007 ns on its
extracted parasitics, and sign-off (``build/signoff/mce_slice``) +0.0084 ns
and +0.0076 ns, with no slew pin over. Setup repair sizes cells only, so
it stopped at +0.001 ns instead of its 10 ps margin; the route then gained
9 ps.

The first late change on that database stopped in hold repair, when the
resizer's own update of the incremental global route found congestion
(``GRT-0232``). The incremental route now allows congestion until its end,
where its overflow is judged as before.

The first late change through the stage
---------------------------------------

With the incremental route allowing congestion until its end (b54788e),
``make eco-db-eco1`` and ``make eco-final-eco1`` ran the first late change
on the slice's ECO-stage database (8 threads, 90 minutes for the stage):

.. code-block:: text

   eco_compare: patched base against the new netlist, 0 endpoints differ
   ECO eco1: 501 gates and 35 registers added, loads of 11 nets moved, 15 endpoints reconnected, 0 registers removed, 108 cells swept
   ECO before repair: setup WNS 0.010 ns, hold WNS -0.019 ns
   ECO after repair: setup WNS 0.010 ns, hold WNS 0.008 ns
   ECO late change: 536 instances added, 536 moved by legalization
   ECO hold repair: 8 instances added, 8 moved by legalization
   ECO moved: 0 of 31713 placed instances (0.00%)
   violations by iteration: 16809 3028 2337 343 137 60 44 31 31 0
   elapsed time = 01:23:56, peak = 17182.52 (MB)
   setup_wns_ns -0.613 (after the route, extracted)

The route converged, but setup fell from +0.010 ns to -0.613 ns. The worst
path runs from ``u_request.u_emitter.queue_read[0]_reg`` through 17 of the
patch's gates to ``req_ready_reg``, with single-drive cells on long wires
(``eco1_gate_217``, an ``INVx1`` with 25 fF, 191 ps). The repair before the
route saw the patch's cells where the patch put them, before legalization
moved every one of them, and sizes cells only. The patch's cells need a
repair after legalization, with buffering, before the route; not run yet.

Its sign-off run (``signoff run signoff/mce_slice_eco1.toml``, without
``--record``, into ``build/signoff/mce_slice_eco1``) passed 24 checks,
among them equivalence, the register comparison, LVS, DRC, routing, the
gate-level runs, mutants and the change's goals (544 cells added, 0 moved,
8,487 registers). It failed setup (-0.613 ns, 115 endpoints), slew and
capacitance on the patch's cells (``eco1_gate_215/A1`` 0.356 ns,
``eco1_gate_219/Y`` 24.0 fF), the base's port skew and IR drop (55.3 ps,
1.19%), the record (no row, since the run had no ``--record``), and
``frozen``: its ``except`` patterns for the 32 new row flops match none of
the clock tree changes as the check names them
(``u_request.u_emitter.g_slot[0].first_row[101]_reg (added)``).

The exceptions now frame each bit index by wildcards
(``u_request.u_emitter.g_slot*.first_row*101*_reg``), since neither the
``[[]n]`` form nor one ``?`` for each bracket matched the new registers in
trial runs; ``signoff run
signoff/mce_slice_eco1.toml --only frozen`` then passed its 5 items on the
same database (35 changes excused). The ECO sign-off runs of ``make
signoff`` now write their record rows (``--record``).

A second round on the routed database
-------------------------------------

Laying every wire again moves slack by up to about 30 ps either way. On the
combiner with M5 straps at 2.7 um (flow of b54788e) the stage's repair left
+0.011 ns and the new wires took it to -0.022 ns at sign-off, on the
read-place select's fanout (``place5284``, a ``BUFx5`` with 47 loads, 195
ps). The stage can now run again on its own result (``5_3_eco``,
``ECO_SOURCE_STAGE=5_2_eco``, ``ECO_SPEF`` the first round's extraction,
``ECO_REROUTE_ALL=0``): it repairs on the wires as laid, and only the nets
that it changes lose their wires. A round that changes nothing passes its
source on. Both partitions and both late changes go through it
(``ECO_ROUND_LEVELS`` in ``mk/flow_route.mk``, ``eco-round-NAME`` in
``mk/eco.mk``, bd9c790).

A first try in a scratch folder, on b54788e's combiner, was killed by the
kernel for memory in its second route attempt (three routes of 15 GB side by
side); its first attempt had gone 1,758 and 84 violations before a pin
without access (``DRT-1231``) on an untouched flop. The combiner rebuilt
with the sized-gate tree stage (5033464) then went through both rounds
(``make signoff-mce_combiner``, 6 threads):

.. code-block:: text

   5_2_eco  ECO before repair: setup WNS -0.022 ns, hold WNS 0.002 ns
            ECO after repair: setup WNS 0.016 ns, hold WNS 0.008 ns
            ECO: wires of all 36919 routed signal nets taken away
            violations by iteration: 14451 ... 2 2 0     setup_wns_ns -0.014 (extracted)
   5_3_eco  ECO before repair: setup WNS -0.014 ns, hold WNS 0.007 ns
            ECO after repair: setup WNS 0.023 ns, hold WNS 0.008 ns
            ECO: 208 nets to route again
            violations by iteration: 1752 55 25 2 2 0        setup_wns_ns 0.023 (extracted)

.. list-table:: Combiner, SS setup and FF hold
   :header-rows: 1

   * - Database
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - detailed route (``5_route``)
     - -0.022
     - +0.002
   * - first round, every wire laid again (``5_2_eco``)
     - -0.014
     - +0.007
   * - second round, 208 nets routed again (``5_3_eco``)
     - +0.023
     - +0.008
   * - sign-off (build/signoff/mce_combiner)
     - +0.0225
     - +0.0080

The second round kept its repair's slack through the route to within 1 ps.
Sign-off of that database passed every check; the stale pending row for
setup was its only failure, and the run was repeated without it.

The slice through both rounds
-----------------------------

The slice rebuilt with the sized clock gates (5033464) went through the
first round in 85 minutes (8 threads). Its route converged after 20
iterations, later than before: 17,073, 3,437, 2,843, 255, 47, 24, 23 and
then between 25 and 18 for ten iterations, and 0. Repair had taken setup
only from -0.043 ns to -0.036 ns, and after the route it stood at -0.044
ns (``5_2_eco.summary``). Every failing path ran from ``rsp_ready`` through
``place4665``, a ``BUFx12f`` at the east end of a 55 um row of 53 loads (the
``rsp_data`` registers' enables), whose far loads saw 215 ps of wire delay
in the extraction; the global route's estimate had put the whole path at
-0.002 ns. Sizing cannot shorten that wire, and ``repair_timing`` with
buffer moves allowed added no buffer on it in a scratch session.

The second round therefore splits such nets before it repairs: a net of
more than 16 loads whose wire to a load on a failing setup path takes over
100 ps gets a ``BUFx12f`` at the centroid of the loads beyond half its
reach, made in odb (``insert_buffer`` stopped in the detailed placer's
``pointOffMacro``). The first round does not split, so its result is the
same as before the change. In a session stopped before the detailed route
(``ECO_STOP_BEFORE_DROUTE=1``, scratch folder):

.. code-block:: text

   ECO before repair: setup WNS -0.044 ns, hold WNS 0.008 ns
   ECO: net4663 split, 28 of its 54 pins on eco_split_net4663_far
   ...  (8 nets, the rsp_ready fanout and the emitter's queue select chain)
   ECO after splitting: setup WNS -0.004 ns
   ECO after repair: setup WNS 0.006 ns, hold WNS 0.008 ns

The same round without the split, run once before it and stopped after its
repair, had reached -0.008 ns by sizing alone.

The second round itself (``make signoff-mce_slice``, 8 threads) split the
same 8 nets and repaired to +0.006 ns, then routed its 30 changed nets.
Its route met a pin without access point
(``u_track.u_result_queue.g_place[7].g_upper.upper[93]_reg/SE``) twice.
With the nets of every cell beside the pin taken up, a clock leaf and the
scan enable among them, the route stood at 1,933, 1,419, 1,395 and 1,378
violations; with those nets kept (0f75835) at 1,840, 1,416 and 1,398. Both
were stopped. The count is far above what 49 nets could leave, so the
violations most likely stand between the kept wires and the pins of the
new cells, which legalization put under them (8 ``BUFx12f`` and 4 smaller
cells); the combiner's round, with 6 small cells, converged. Not yet
checked on the router's report, since neither route ended. The next
attempt takes up the wires over each new cell before the route.

The first round of this slice ran with the stage's script as of bd9c790;
the marker clean-up (975d5c9) and the split (second round only) leave a
route that converges unchanged, so its database was kept when the script
changed. Its log was overwritten by two starts of the stage that were
stopped at once; the figures above come from the lines read during the run.

The second late change through the stage
-----------------------------------------

The patch copied 46 gates and 4 flops into the combiner's final database
(the second round's), proved equal to the patched netlist, and moved no
placed cell. Three ways of routing it were tried:

.. list-table::
   :header-rows: 1

   * - Route of the change
     - Result
   * - every wire taken away (the base's default then); the second round
       had left the routed nets without guides, so the stage routed all
       37,139 nets globally again
     - converged; setup -0.120 ns, hold -0.008 ns (extracted)
   * - only the 99 changed nets, the base's wires kept
       (``ECO_REROUTE_ALL=0``, 5b91939)
     - 23 violations at the fifth iteration, 70 from the eleventh to the
       twentieth; stopped
   * - the same, with the nets in the router's markers taken up and routed
       again on new guides, three times (975d5c9)
     - 71, 72 and 73 violations after each clean-up (Lef58EolKeepOut 33,
       shorts 16, spacing 9, cut spacing 8, end of line 5), the same nets
       each time (``_09294_`` to ``_32353_``, ``_02413_`` to ``_32365_``);
       stopped

The violations stand between kept nets beside the new cells, which the
router does not take up. A full route again on the first round's guides,
then the second round, is the next attempt; the late change has no
database for sign-off yet.

Rebuild on a new machine (d9283f9)
----------------------------------

The build folder did not survive a change of machine, so every level was
built again from committed files (synthesis to detailed route with the
flow of 4df9f11; the slice's stages matched the previous rebuild's
summaries exactly: detailed route setup -0.002 ns at the global-route
estimate, 34,434 cells).

Combiner, second round (``5_3_eco``, from a first round at -0.014 ns
extracted): nine nets split for their far loads (setup -0.014 to +0.019
ns before sizing), 13 cells added, 26 nets routed again. The route ended
with one violation, then two after each clean-up: a short on M2 at
(4.85, 82.57) um between ``eco_split_net5266_far`` and the clock leaf
``clknet_4_11__leaf_..g_place[7].lower_clk``, and one between the same
net and the scan link ``_06928_``. With the flow of 4df9f11 only the signal
net of a marker was taken up; with d9283f9 the clock leaf was taken up too
from the second clean-up on, and the two shorts stood all the same. The
failed database shows why: legalization put the split buffer (a BUFx12f,
4.374 to 5.346 um) between four scan flops of the buffer's eighth and
seventh places, so that its output pin lies under their pins' access on
M2. The cause is the new cell's site, not the wires; the next change moves
a new cell named in a standing marker away with padding, as the stage does
already for a pin without access point.

Slice, first round with the far-load split (``eco_split_first_round``,
d9283f9): extracted setup before repair -0.043 ns (the detailed route's
own report, on global-route estimates, said -0.002 ns); seven nets split,
among them the ``rsp_ready`` fanout (28 of its 54 pins), -0.026 ns after the
split and +0.009 ns after sizing; 9 setup and 36 hold cells, every wire
laid again.
The route converged in eight iterations (2,882, 310, 62, 26, 20, 20, 0
violations over the later iterations), and the round ended at setup
-0.004 ns and hold +0.006 ns extracted, in 90 minutes (the previous
rebuild's first round, without the split: -0.044 ns). 45 cells were
added; no placed cell moved.

The second rounds were started again on 1c7e8f9, which moves a new cell
named in a standing marker away with padding from the second clean-up on.

Slice, second round on that first round (1c7e8f9): extracted setup
-0.004 ns before repair, +0.013 ns after (no net split, 6 setup and 13
hold cells, 37 nets to route). The router stopped at once with DRT-1231 on
a scan enable pin of the result queue's flops, each attempt a different
one (``g_place[1].lower[31]_reg/SE``, then ``g_place[3].lower[51]_reg/SE``),
as in the previous rebuild (``g_place[7].g_upper.upper[93]_reg/SE``); the
stage takes up the nets around each such pin and tries again, five times at
most. The pins are untouched cells' scan enables, far from the new cells,
so the cause is not the new cells' sites: the next step is to read the
pin access of SDFHx1 in the result queue's rows with the slice's wires
present (the first round lays every wire and meets no such pin). The
run was still going when this record was written.

Results on 1c7e8f9, read at the end of the session:

- Combiner, second round: the marker search named the split buffer at
  the second clean-up, and legalization with padding moved it 0.3 um
  (a second time 0.0 um); the two M2 shorts stood at the same place,
  (4.85, 82.57) and (4.82, 82.39) um, through the third and fourth
  attempts. So the buffer's own site is not the cause either: the shorts lie
  at a load of ``eco_split_net5266_far`` among the four scan flops, whose
  access the kept clock leaf and scan link ``_06928_`` block. Not yet
  tried: taking up every net of the cells around a standing marker, as
  the stage does around a pin without access point, or leaving out of
  the split any load within a few sites of a clock leaf's pin.
- Slice, second round: a third pin without access point, ``rep_data[70]_reg/D``,
  at the third attempt; the run was at its fourth attempt at the end of the
  session.

Rebuild on a new machine (266c116)
----------------------------------

The build folder was gone again, and every level was built from committed
files. The combiner's second round splits no fanout since 266c116
(``eco_split_later_rounds 0`` in its level script): the split there had
put a buffer among four scan flops whose shorts no clean-up cleared. The
slice's first round repairs to 20 ps (``eco_first_round_margin``), and a
second pin without access point in an ECO route makes the stage lay every
wire again from a new global route (``flow/scripts/eco.tcl``), which the
slice's first round does anyway and which met no such pin.

- Combiner: first round -0.014 ns setup and +0.007 ns hold extracted (from
  +0.016 ns repaired; 6 setup and 53 hold cells, every wire laid again, 77
  minutes), as on 5b91939. Second round: +0.023 ns after repair, 208 nets
  routed again, the route clean at its fourth iteration (1,752, then 2, 2,
  0 violations). ``make signoff-mce_combiner`` on it: SIGNOFF PASS, 27
  checks (build/signoff/mce_combiner), with the figures of the 5b91939
  sign-off unchanged in runs/signoff.csv: setup +0.0225 ns at SS, hold
  +0.0080 ns at FF, port registers within 33.3 ps, clock slew 52.3 ps, IR
  drop 0.52%, 0 DRC violations, power 52.1 mW.
- Slice: detailed route clean (0 violations, setup -0.002 ns and hold
  +0.001 ns on the global route's estimate), as in the two previous
  rebuilds, but in 3 h 48 min on a loaded machine (the top's stages and the
  combiner's rounds ran beside it). Its first round with the 20 ps margin
  started at 22:04: extracted setup -0.043 ns and hold -0.002 ns before
  repair, 19 nets split (7 with the 10 ps margin), -0.026 ns after the
  split and only +0.004 ns after sizing (+0.009 ns with the 10 ps margin),
  hold +0.008 ns; 0 of 31,683 placed cells moved. Its full reroute stood
  at 17,090 violations after the first iteration and had not ended when
  the session ended. The wider margin bought no slack before the reroute.

Session of 2026-12-23 (same machine)
------------------------------------

The slice was rebuilt from synthesis with the early clock gates delayed
(70d0610, runs/port_skew.rst): global route stage setup -0.015 ns, hold
-0.011 ns on its estimate; detailed route 0 violations after 3 h 27 min
(8 threads beside the top's runs; 16,842, 3,540, 2,983, 308, 69, 31, 15,
14, 14, 9, then 0 violations by iteration), summary setup -0.015 ns and
hold -0.011 ns on the global route's estimate.

Its first ECO round then stopped before any detailed route: the split
buffers' 104 nets, routed incrementally, left 2 overflow on M2, and
``global_route -end_incremental`` without ``-allow_congestion`` ended the
stage (GRT-0116). The incremental route now always allows congestion and
the stage stops only above ``eco_overflow_limit`` (10 by default), or on a
congestion report that it cannot read; the detailed route, which must end
clean, takes what is left (baf6a7f). The round was started again at 04:24.

The marker clean-up now also takes up, from its second round on, the
signal nets of every cell within 1.5 um of a standing marker (clock nets
and nets of more than 32 pins excepted; 8b50ca0). On the combiner's
database one marker's window held 74 such nets. The second late change
(``make eco-db-eco2`` at 03:02, 6 threads, on the signed-off combiner of
266c116) copied 46 gates and 4 registers, moved no placed instance (0 of
36,835), repaired to setup +0.023 ns and hold +0.008 ns, and routed 99
nets: 70 violations after the route's 20 iterations, as in the previous
attempts, then 45 marker nets routed again.
At the second clean-up the stage took up 833 nets of the cells around the
markers with the markers' own nets (882 in all) and moved nine new cells
away with padding (the four flag registers, a hold buffer and four of the
patch's gates); the route of attempt 3 then stood at 71 violations again
(Lef58EolKeepOut 33, Short 16, Metal Spacing 9, Lef58CutSpacingTable 8,
Lef58SpacingEndOfLine 5, the report of attempt 2), so the nets were not
the cause. Read by place, the markers stand in a column above the four
``stat_word[7:4]`` ports on the south edge (x 61.2 to 62.4 um): x 58.2 to
62.1 um, y 10.3 to 13.5 um on M2 to M4, where the four new port wires,
which replace the base's tie cells at those pins, run about 13 um down
from the new registers through the port registers' kept wires, and two
more near the ``ld2`` ports (x 26.3 and 30.3 um, y 4.5 to 5.2 um, M4). The
next step is to take up every kept wire in the column between the new
registers and their ports, or to set the flag registers at the ports'
edge. The run was still going when this record was written; it has no
database for sign-off.

The second late change laid again on the first round's guides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's final database (``5_3_eco``) holds guides only for the 208 nets
of its second round, so a full reroute of the late change had routed every
other net globally again (the -0.120 ns above). ``flow/scripts/eco_guides.py``
gives each net without guides the guides of the base's first round
(``5_2_eco``), where every wire was laid on guides, if its terms are the
same there; ``make eco-db-eco2`` now runs it on its copy and the stage with
``ECO_REROUTE_ALL=1`` (``ECO_REROUTE_ALL_CHANGES`` in ``mk/eco.mk``). Run at
07:09 (6 threads, at low priority beside the slice's and the top's runs):

.. code-block:: text

   ECO guides: 36978 nets given the guides of build/mce_combiner/5_2_eco.odb, 0 with other terms and 0 without guides there left to the global route
   ECO moved: 0 of 36835 placed instances (0.00%)
   ECO: wires of all 37139 routed signal nets taken away, 0 nets without guides
   violations by iteration: 14685 1948 1433 72 12 12 0
   elapsed time = 01:20:30, peak = 17127.20 (MB)
   setup_wns_ns -0.118   hold_wns_ns 0.007   (extracted)

The route converged, where with the base's wires kept it stood at 70 to 71
violations through every clean-up. Setup fails at four endpoints only, the
new flag registers ``stat_word[7:4]_reg`` (-118.1 to -114.9 ps): the path
from ``g_lane[1].u_adder.data[7]_reg`` through the lane's adder, its
overflow OR and the patch's gates, whose ``NOR2x1`` and ``NAND2x1`` drive
7 to 13 fF of wire to the registers beside the status ports (157 ps of
slew at ``eco2_gate_24/Y``), and a capture clock 38 ps before the launch.
The repair before the route had read +0.023 ns on placement estimates for
the new cells. The second round (``make eco-round-eco2``) repairs from
the extracted parasitics with the wires kept; if sizing does not close
it, the flags move beside the lanes (their output to the ports is a
registered path with its own budget) or take the lane OR from the sum
register one cycle later, an RTL change.

The second round (``make eco-round-eco2``, 08:53) repaired from the
extracted parasitics to setup +0.010 ns and hold +0.008 ns (5 setup and 5
hold cells, 10 of 36,887 placed instances moved, 0.03%), then routed 258
nets with every other wire kept (a pin without access point on
``g_buffer[2].u_buffer.g_place[7].g_upper.upper[11]_reg/SE`` made it take
up that pin's neighbours first). The route stood at 327 violations from
its fourth iteration to its twentieth (1,000, 356, 339, then 327: Short 145,
Lef58EolKeepOut 135, Metal Spacing 29), spread over the combiner's lanes
and buffers (x 30 to 70 um, y 70 to 110 um), the kept-wire failure of the
earlier attempts. It was stopped at 09:44 before its marker clean-ups, to
give its memory to the top's detailed route, which the kernel had killed
for memory at 08:58 with three routers of 15 to 17 GB on the machine's
47 GB. The next attempts: the second round on every wire again, on the
first round's guides, or new flag registers placed beside the lanes in the
first round so that no second round is needed.

The rebuilt slice's first round (70d0610, second session of 2026-12-23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-mce_slice SIGNOFF_JOBS=4`` from 05:38 on the flow of
8b6b580 (8 threads; the top's stages and the second late change beside it
for most of the time):

.. code-block:: text

   ECO before repair: setup WNS -0.034 ns, hold WNS -0.004 ns
   ECO after splitting: setup WNS -0.009 ns            (25 nets split)
   ECO after repair: setup WNS 0.005 ns, hold WNS 0.008 ns
   ECO setup repair: 30 instances added, 30 moved by legalization
   ECO hold repair: 44 instances added, 42 moved by legalization
   ECO moved: 0 of 31788 placed instances (0.00%)
   violations by iteration: 17167 3456 2686 195 58 42 14 12 12 11 11 0
   setup_wns_ns 0.004   hold_wns_ns 0.007   (extracted, after the route)
   minutes 276

The full reroute converged and kept its repair: setup +0.004 ns and hold
+0.007 ns on the routed database's own parasitics. The second round
started at 10:15.

Cells that a late change makes dead stay in place (2026-12-23, third session)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch swept the logic behind every net that lost its loads, cells of
the frozen netlist among them: the first late change's patch removed 108
of them (the run above). The late changes' configurations now hold
``placement``, which counts a removed start cell as moved, so
``patch_sweep`` in ``flow/scripts/eco_patch.tcl`` removes only the patch's
own gates that drive nothing, and leaves a cell of the frozen netlist in
place, driving nothing; the stage prints how many it left. A probe on the
combiner's floorplan database (a scratch script, not committed) cut the one
load of ``_00002_`` and called the procedure twice:

.. code-block:: text

   probe net _00002_ driver _56652_
   base only: 0 1 insts 0            (nothing removed, the driver kept)
   driver removable: 1 1 insts -1    (the driver removed, the cell behind it kept)

Neither late change has run through the stage with it yet: the slice and
the combiner have no routed database on this machine.
