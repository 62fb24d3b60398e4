Fourth pass: the top replanned, the partitions on frozen pins
==============================================================

The third layout of the top did not route (23,869 overflow after ten
congestion iterations, runs/route_third_pass.rst), and the design was twice
its planned size. This pass set the combiner to 8 lanes, planned the top
again region by region, had the plan reviewed, changed the top's RTL for it,
froze the partitions' pins and rebuilt both partitions on them. The top was
taken to global placement and trial global routes on the partitions' placed
abstracts; it was not built through the flow's own stages, because its clock
tree needs the partitions' final databases.

The plan
--------

The floorplan chapter (Top level) holds the plan: the combiner in the north
row's centre column, the south row's centre left open for the top's logic,
one M6 band along each partition's south edge with every second strap pair
left inside it, a wire plan for every group at both column cuts, skid stages
on the east column's requester completions, constant header bits driven at
the top, every top pin two tracks apart in the order of its partition's
pins, and the clock pin at the middle of the south edge. The design review
(Replanned top) lists the two cases that ruled out stages on ingress and on
member completions, and the reviewer's thirteen findings, each with its fix.

Three of the plan's mechanisms failed on their first run and were replaced:

.. list-table::
   :header-rows: 1

   * - Mechanism
     - What the tool said
     - Replaced by
   * - placement regions (``dbRegion``) for the register stages
     - ``[ERROR GPL-0305] RePlAce diverged during gradient descent`` after
       ``Utilization: -169.842 %`` for every region, INCLUSIVE or EXCLUSIVE
     - the stage flops placed on free sites of their site by the floorplan
       script and fixed
   * - no rows in the south margin and the middle channel
     - ``[ERROR DPL-0036] Detailed placement failed`` on 328 port buffers
       and repeaters with no row within reach
     - soft blockages over those regions
   * - one tie cell for each constant value (``hilomap -singleton``)
     - one ``TIELO`` drove every fixed header bit of the top
     - ``repair_tie_fanout`` at the floorplan, one tie beside each pin

Trial global routes of the top
------------------------------

Each trial places the top from its floorplan stage on abstracts of the
partitions' floorplan databases (slice on frozen pins, 8-lane combiner) and
runs ``global_route -congestion_iterations 2 -allow_congestion`` by hand,
without a clock tree, so its overflow is that of the first routing passes
and only compares the trials. ``scripts/top_cut.py`` measures the regions.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Overflow (M6)
     - Largest overflow by net
   * - ``top_try``
     - the flow's (port buffers, timing-driven placement, repair)
     - 86,107 (68,616)
     - buffers placed on the straight line between pins, then legalized into
       the channels: ``place*`` 60,308, ``cpl*`` ports 39,421, input buffers
       33,043 (gcell overflow)
   * - ``top_exp2``
     - no port buffers, no repair at placement
     - 65,174 (52,300)
     - buffers of the timing-driven placer
   * - ``top_exp3``
     - as ``top_exp2``, placement not timing-driven
     - 83,599 (61,336)
     - ``slice_res_data``, 76,231: the shared result register's four-pin nets
   * - ``top_exp5``
     - as ``top_exp3``, one result stage for each row
     - 77,378 (61,311)
     - link, requester completion and result nets, whose first routes take the
       L that crosses a slice

On ``top_try`` the cuts themselves were within the plan except one band
(``top_cut.py``; 75% limit):

.. code-block:: text

   Cut inside the east column's west edge, x = 359.128 um
     south margin                       0.00    16.22   257/420     227/338     203/254     687/1012   67.9%
     u_slice3                          16.22   122.33    10/0        52/0       364/553     426/553    77.0%
     middle channel                   122.33   134.21   183/308     177/247     161/185     521/740    70.4%
     u_slice1                         134.21   240.32     4/0         1/0       157/553     162/553    29.3%
     north margin                     240.32   260.82   189/531     132/427      44/320     365/1278   28.6%

Most of the overflow lies over the slices, in gcells where they leave no
horizontal track (21,003 of 24,372 reported on ``top_exp3``): a net's first
route takes the L that crosses a slice, and two congestion iterations do not
move it. What the later iterations make of it is measured by a trial with
40 iterations on ``top_exp5`` (below).

The partitions
--------------

The slice was synthesized from the changed RTL (clock gate enables from
registers, memories unwidened: 26,675 cells) and built on its frozen pins
and outline. Its global route ended without overflow, at setup -0.036 ns
(``s0_group[0]`` to ``req_ready``) and hold -0.005 ns, 49.5% utilization. Its
detailed route (8 threads) left 16,267 violations after the first
iteration and 2,604 after the second, and was killed by the kernel for
memory halfway through the third, with 2,346 left
(``Out of memory: Killed process 17087 (openroad.bin) ... anon-rss:16862548kB``):
an ECO trial of 15 GB ran beside it on the 47 GB machine. The slice was
started again from its clock tree with the flow of dd49265 (SRAM leaf
buffers beside their taps, chains in tree order) at 6 threads, with no
second detailed route beside it. Its global route then ended without
overflow at setup -0.021 ns and hold -0.005 ns, 48.9% utilization, with
3,087 hold buffers (4,484 before) and the port registers within 45.1 ps at
SS (47.15 allowed; the previous layout's sign-off measured 52.1):

.. code-block:: text

   clock_ss "mean 323.8 ps, 5753 port registers within 45.1 ps"
   hold_buffers: 3087 buffers, largest class port

The combiner was synthesized at 8 lanes (34,413 cells), placed once with its
pins in their groups on the south edge, frozen from that placement, and built
again. Its global route dropped the non-default rule of one clock net after
another (``GRT-0273``) and started its 50 overflow iterations over each time,
three rounds in 110 minutes, so it was stopped; the stage now takes the
rules off first (``route_clear_ndr``), and the combiner was started again.
Its in-loop forward, which cannot be used at 8 lanes, was removed from the
RTL before that start. That global route ended its 50 iterations with 137
overflow, all in the pin channel of the lower partial-bank pair, which the
band of a third along the south edge covered (``GRT-0116``; the map from
``scripts/congestion_map.py`` shows it). With the band split (24 um of free
M6 along the south edge for ``rsp1``, the rest along the north edge) and the
clock tree of dd49265, the global route ended without overflow:

.. code-block:: text

   Total          1585129        571299           36.04%             0 /  0 /  0
   setup_wns_ns -0.059      (g_buffer[0].u_buffer.read_place[1]_reg to g_lane[1].u_adder.data[13]_reg)
   hold_wns_ns -0.122       (ld2_data[247] to g_buffer[2].u_buffer.g_place[2].data[247]_reg)
   clock_ss "mean 347.3 ps, 8792 port registers within 142.4 ps"

The hold misses are port paths into the input buffers: after the tree the
port registers were within 37.7 ps at SS around a mean of 274.5 ps, and on
the global route's parasitics within 142.4 ps around 347.3 ps. The clock
nets route without their non-default rules now, but a global route of a
copy of the same tree with the rules kept ended no better (build/comb_exp:
setup -0.089 ns, hold -0.136 ns, port registers within 161.0 ps at SS), so
the rules are not the cause. 802 hold buffers went in and 1,125 endpoints
had missed. The cause is not found yet (the tree's estimate of its wires
against the global route's is the next thing to compare), and the
combiner's detailed route has not started.

Hold buffers by class
---------------------

``scripts/hold_buffers.py`` on the rebuilt slice's clock tree database:

.. list-table::
   :header-rows: 1

   * - Database
     - Total
     - Port
     - Scan link
     - SRAM input
     - Register D
   * - slice ``4_cts.odb``
     - 3,579
     - 2,598
     - 900
     - 41
     - 39
   * - slice ``5_1_global_route.odb``
     - 4,484
     - 3,309
     - 1,072
     - 44
     - 48
   * - combiner, 16 lanes, ``6_final.odb``
     - 5,082
     - 2,935
     - 1,530
     - 614
     - 0

Port paths are the largest class, for two reasons found in the reports: a
minimum input delay of 0 puts every port path against the early clock of
its register, and the clock tree hung the SRAM leaf buffers on the chain
that feeds the slot ingress gates, which made those registers up to 52 ps
late. Three changes were tried on copies of the clock tree stage: the SRAM
leaf buffer beside its tap (3,162 buffers, port register skew 52.5 to
39.9 ps at SS), a 25 ps minimum input delay (1,815), and the chains in
clock tree order (35 scan-link buffers); all three together gave 644, with
setup and hold no worse. The first and the last went into the flow in
dd49265, after the slice's tree of this pass; the minimum input delay
changes the partitions' budgets and waits. The flow's own port register
figure in the stage summaries compared about 11 registers only, because of
escaped names; it now reads every port register.

Not run in this pass
--------------------

The top's clock tree, detailed route and sign-off; the ECO stage on the new
databases; flat timing, scan shift and the four-state check on new netlists.
