The top's wiring capacity: trial global routes
==============================================

The replanned top (runs/top_replan.rst) left 65,000 to 86,000 global-route
overflow after two congestion iterations. This record holds the trials that
looked for the cause. Each trial reads a placed top database and runs
``global_route -congestion_iterations N -allow_congestion`` by hand (2
threads, no clock tree), so the figures compare trials and are not a stage
result. The overflow is the router's total over M2 to M7.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Layer adjustment
     - Iterations
     - Overflow (M6, M4)
   * - ``top_exp5`` (earlier record)
     - north stages 33 to 40 um below the middle channel
     - 0.25 on M2 to M5, 0.10 on M6 and M7 (the flow's)
     - 2
     - 77,378 (61,311, not listed)
   * - ``top_t1/a``
     - the same
     - 0.10 on every layer
     - 2
     - 64,656 (48,846, 11,745)
   * - ``top_t1/b``
     - the same
     - 0.10
     - 12
     - 46,004 (29,490, 12,408)
   * - ``top_t1/c``
     - the same, with M6 opened over the lower two thirds of every slice
       (strap pairs kept at their pitch), as a what-if
     - 0.10
     - 2
     - 46,719 (33,961, 9,385)
   * - ``top_t1/d``
     - the same, with M6 open over every slice but for its straps, as a
       what-if
     - 0.10
     - 2
     - 30,171 (16,945, 10,424)
   * - ``top_t1/e``
     - as ``top_t1/d``
     - 0.10
     - 12
     - 34,670 (17,024, 11,719)
   * - ``top_t2/a``
     - b52d3f6: north stages in the middle channel, on the partitions'
       current abstracts (combiner band split)
     - the flow's
     - 2
     - 72,178 (53,796, 4,907)
   * - ``top_t2/b``
     - the same
     - 0.10
     - 2
     - 54,329 (37,777, 5,158)

What the routes show
--------------------

The guides of single nets on ``top_t1/b`` (read from the database):

* ``u_link0.cmb_data[112]``, from its stage in the open area to the pin of
  ``u_slice0`` on its south edge, drops on M7 over ``u_slice2`` from 135 um
  to 34 um and runs east in the band of ``u_slice2`` on M6, because the
  middle channel is full.
* ``north_res_data[0]`` reaches ``u_slice0``'s pin the same way, through the
  band of ``u_slice2``, and ``u_slice1``'s pin on M2 along the slice's edge.
* ``cpl2_data[17]`` crosses the open area on M4 and runs through the band of
  ``u_slice3`` and above it, not in the south margin.

The router finds ways round the partitions; the overflow is wires for which
the free regions have no track left. The congestion report of ``top_t2/a``
lists 15,192 of its overflow in 10,150 gcells: 87% over the partitions (67%
where they leave no horizontal track), most of the rest in the channels
beside the open area. The nets named most often in those gcells are the
north row's links (7,967 times), the east column's requester completions
(3,443) and ``cpl2`` (2,517).

The cause
---------

The region plan (floorplan chapter, Top level) counts raw tracks at 75% at
most. The global router holds back 25% of M2 to M5 and 10% of M6 and M7 for
pin access and vias, so the plan's regions are full in the router's terms:

.. list-table::
   :header-rows: 1

   * - Cut
     - Wires
     - Raw tracks (planned)
     - Router's tracks
     - Full, router's tracks
   * - east column's west edge, band of ``u_slice3`` and south margin
     - 1,123
     - 1,501 (75%)
     - about 1,190
     - 94%
   * - west column's east edge, band of ``u_slice0`` and middle channel
     - 845
     - 1,248 (68%)
     - about 1,080
     - 78%, with 275 of the wires able to use only the band's M6

More congestion iterations do not remove it (``top_t1/b``: 46,004 after 12),
a lower adjustment only moves the limit (``top_t1/a``), placing the north
stages at the channel gains 7% (``top_t2/a``), and even with M6 open over
every slice, which the requirements rule out (a third of each slice's M6 is
the top's), 30,000 remain (``top_t1/d``). The top cannot route on this
floorplan.

What a routable top needs
-------------------------

The wires at the centre column's cuts must be cut at their cause. At 8
lanes the combiner adds 128 bits of load data a cycle and takes one
completion every two cycles, so links and results of 128 data bits that
carry a completion in two beats lose no rate (the reduce rates stay bounded
by 50%), and load completions have no latency bar. That takes about 128
wires off each link and each row's result: 845 to about 589 at the west cut
(55% of the router's tracks) and 1,123 to about 867 at the east cut (73%).
It changes the partitions' pins, so both partitions are rebuilt after it.
Moving the links' pins to the slice edge that faces the centre column would
shorten them further, but the requirements put the combiner links on the
slice's south edge.

What-if of the first change
---------------------------

The first change was tried on the placed database of ``top_t2`` by taking
off every net that meets a partition pin of link or result data at bit 128
or above (1,408 nets), which is what 128-bit links and results leave of the
wiring:

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Layer adjustment
     - Iterations
     - Overflow (M6, M4)
   * - ``top_t2/f``
     - as ``top_t2/a``, 1,408 nets taken off
     - the flow's
     - 2
     - 22,423 (9,592, 3,053)
   * - ``top_t2/g``
     - as ``top_t2/f``
     - the flow's
     - 20
     - 3,752 (3,028, 304)
   * - ``top_t3/i``
     - the same floorplan placed without timing-driven placement, 1,408 nets
       taken off
     - the flow's
     - 2
     - 25,151 (15,933, 7,613)

The overflow falls to a third after two iterations and to 3,752 after
twenty, where the full wiring stayed at 46,004 after twelve (``top_t1/b``):
with 128-bit links the router converges. What is left shows three faults of
the plan's own routes, each of which the trials' congestion reports name:

* ``cpl0`` is planned up the east margin, west along the north margin and
  down the channel west of the combiner. A two-pin net's pattern route is an
  L, which crosses the combiner; with timing-driven placement its buffers
  stand on that straight line and are legalized beside the combiner, which
  gives the same crossing (``net19293`` from ``place19293`` at 350.8 um to
  ``u_slice0/cpl_data[216]`` at 215.1 um). The route needs repeaters at its
  corners, in the east margin and in the north margin above the west
  channel.
* ``u_rsp_stage1`` is sited over the full height of the slice's band, 38 um,
  but the combiner, which its wires cross, leaves only 24 um of M6 free
  along its south edge, so the stage's upper rows take their wires across
  the combiner.
* The result nets of the north row still overflow the middle channel and
  detour through the band of ``u_slice2``.

Not run: the change itself, the repeaters and the stage site; the top's
clock tree, detailed route and sign-off.

The change on the top
---------------------

The links and results were then cut to 128 bits in two beats (6f39ca3),
both partitions were rebuilt to global route on it, and the region plan
was made to count the router's tracks. The floorplan script then first
stopped on the west edge, since a south margin sized by the wires alone
(14.26 um) left the 332 ``rsp2`` pins 628 tracks where two-track spacing
needs 664; the margin now also covers those pins (dc5f71e), and the die is
523.26 x 261.63 um. A trial global route of its placement (``make
trial-route-mce_top`` with ``TRIAL_ITERATIONS=12``, 23 minutes, on
0d50fcc's tree) gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1536135        471326           30.68%             2 /  0 / 33
   M3             1808491        432907           23.94%             0 /  2 / 23
   M4             1504367        498861           33.16%             5 /  0 / 547
   M5             1358989        276414           20.34%             0 /  1 /  7
   M6             1566345        351344           22.43%            11 /  0 / 2743
   M7             2917613        261199            8.95%             1 /  2 / 16
   Total         10691940       2292051           21.44%            19 /  5 / 3369

.. list-table::
   :header-rows: 1

   * - Trial
     - Links
     - Iterations
     - Overflow (M6, M4)
   * - ``top_t1/b`` (above)
     - 256 bits
     - 12
     - 46,004 (29,490, 12,408)
   * - ``trial12``
     - 128 bits in two beats, router-track plan
     - 12
     - 3,369 (2,743, 547)

``scripts/top_cut.py`` on that route puts every region at 67% or less (south
margin 65.7% and 66.7% at the two column cuts, middle channel 65.3% and
63.6%, bands 15% to 28%). The overflow stands in 281 gcells
(``runs/mce_top_congestion.png``): at the north-west slice's south-edge pins
in the middle channel, at the combiner's south-west corner, at the bottom of
the east column's west edge and along the north-east slice's east edge. The
nets named most in them are the east column's requester completions on
their way west (``slice_rsp_data``, 590 times), ``u_link0`` (427), ``cpl2``
(219) and ``rsp0`` (168): local crowding at pin rows and corners, not a
region short of tracks. A run of the stage's 50 iterations, started beside
it on the same placement, was still in its 36th extra iteration after three
hours, each iteration slower than the last (8 minutes by then), and was
stopped without a figure. Not run yet: repeaters or pin spreading at the
crowded corners, the top's clock tree, detailed route and sign-off on the
new links.

Attempts on the crowded corners
-------------------------------

Guides in the 281 crowded gcells of ``trial12``, counted by layer and net on
its database: 1,352 on M6, 1,333 on M4 and 1,365 on M2. On M6, 891 of the
1,352 belong to nets of the buffers that timing-driven global placement
inserts and keeps (``placeNNNN``, 2,535 ``BUFx3``): buffers whose ideal
place lay over a slice were legalized into the nearest channel, at the
slice's edge, and their wires crowd there.

.. list-table::
   :header-rows: 1

   * - Trial (12 iterations, on 0d50fcc's placement unless noted)
     - Overflow (M6, M4)
     - Time
   * - ``trial12``, the stage's adjustments
     - 3,369 (2,743, 547)
     - 23 min
   * - ``trial_adj``, M4 and M5 holding back 15% (``TRIAL_ADJUSTMENTS``);
       M6's setting of 0.05 changed nothing, its resource stayed 1,566,345
     - 2,976 (2,625, 292)
     - 23 min
   * - placement again with the placer's buffers reverted
       (``-keep_resize_below_overflow 0``), in a scratch build
     - 22,881 (11,829, 7,651)
     - 13 min

Without the placement buffers the long nets route straight over the
partitions and the overflow grows sevenfold, so the buffers stay. The
global route stage now holds back 15% on M4 and M5, stops after 15
iterations and leaves the remaining one or two wires a gcell to the
detailed router (``flow/mce_top.tcl``). Not tried: partial placement
blockages in the channels, so that the legalized buffers spread along them
instead of piling at the corners.

Clocked and routed globally
---------------------------

The top was then built through its global route stage on the partitions'
global-route views of this pass (``make route-mce_top VIEWS_PREBUILT=1``,
flow of 2ce04c7, 6 threads): placement at setup -1.588 ns with ideal clocks,
the tree at -1.613 ns (its registers' mean arrival 644.7 ps at SS after the
route), then the stage.

.. code-block:: text

   Total         11017189       2281816           20.71%            16 /  7 / 3292   (15 iterations, 17 min)
   [INFO RSZ-0038] Inserted 998 buffers in 638 nets.                                 (placement estimates, 5 s)
   Total         11017189       2282249           20.72%            21 /  8 / 2574   (incremental route after repair)
   [INFO RSZ-0032] Inserted 916 hold buffers.
   Repair round 1: setup WNS -873.3 ps, hold WNS -11.7 ps

An earlier start of the same stage ran ``repair_design`` on the route's
parasitics and had not ended it after 70 minutes; a copy on placement
estimates took 5 seconds and then crashed in ``repair_timing``
(``GlobalRouter::addDirtyNet``), since the new nets had no route. The stage
now repairs on placement estimates inside an incremental route, and that
route takes the level's iterations (a second start had run the default 50).

The worst paths after repair run from ``rst_n`` to the status registers
(-0.519 ns) and from the ``cpl2`` inputs to ``u_slice2``: long wires between
buffers that timing-driven placement inserted and legalization put in the
channels (``place13638``, a ``BUFx3`` with 360 ps on its one wire;
``place13240``, fanout 33, 474 ps). With 2,574 overflow and setup 0.87 ns
short, the detailed route was not started, and the stage's database was not
kept. Not run: the top's detailed route, final stage and sign-off on the new
links.
