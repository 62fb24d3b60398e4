Floorplan
=========

The engine is built as two hardened partitions, ``mce_slice`` (placed four
times from one GDS) and ``mce_combiner``, and the top ``mce_top``, which holds
the partitions as macros with its own logic in the channels and the centre
column. This chapter derives the partitions' sizes from their first synthesis,
places their SRAMs and pins from the data flow, and gives the power grid, the
M6 bands that the top routes over, and the partitions' port budgets. The
scripts are ``flow/floorplan/LEVEL.tcl`` for the placement of macros and pins,
``flow/LEVEL.tcl`` for the settings, and ``flow/scripts/floorplan.tcl`` for
the common steps. ``scripts/check_floorplan.py`` holds every placed database
to the targets below.

Sizes
-----

The core of a partition is sized from its synthesized netlist: the area of
every standard cell, with each flop counted as the scan flop that replaces it
(``SDFHx1``, 0.3645 um2, against 0.2916 um2 for ``DFFHQNx1``), plus the taps
and the macros, divided by the target utilization. The core has the target
aspect ratio and is rounded up to whole rows (0.27 um) and sites (0.054 um).
The die adds a margin of 2.16 um (eight rows) on every side for the pins.

.. list-table:: First synthesis of each partition (LVT, SS)
   :header-rows: 1

   * - Level
     - Cells
     - Planned
     - Flops
     - Clock gates
     - Cell area with scan flops
     - Macro area
   * - ``mce_slice``
     - 27,809
     - 19,000
     - 8,975
     - 64
     - 4,921 um2
     - 1,861 um2
   * - ``mce_combiner`` (16 lanes)
     - 46,187
     - 20,000
     - 9,632
     - 36
     - 6,983 um2
     - 1,124 um2

The RTL has moved on since: the last runs synthesized 28,447 cells for the
slice and 43,905 for the combiner. Both partitions are larger than planned. Inverters are a fifth of the slice's
cells, because ``DFFHQNx1`` has only an inverted output and every flop that
meets a port or a macro pin needs one. The counts stay within the sign-off
bound of 1.5 times the limits' ``cells`` (38,000 for the slice, 40,000 for the
combiner).

.. list-table:: Outlines from the first synthesis
   :header-rows: 1

   * - Level
     - Utilization
     - Aspect
     - Core
     - Die
   * - ``mce_slice``
     - 44%
     - 3:2
     - 152.712 x 101.790 um
     - 157.032 x 106.110 um
   * - ``mce_combiner``
     - 52%
     - 1:1
     - 125.604 x 125.550 um
     - 129.924 x 129.870 um

The floorplan stage sizes the core again from every synthesis. The last runs
gave the same slice outline and a combiner of 127.980 x 127.980 um.
Utilization counts standard cells, taps and macros over the core. The plan's
slice of 139.5 x 93.0 um assumed 3,850 um2 of cells; the synthesized slice has
4,921 um2, which gives 152.7 x 101.8 um at the same 44%.

Slice
-----

The request path runs from the ingress register at the west edge through the
five SRAMs to the replica datapath and the egress register at the north edge,
so the SRAMs sit in the north-west, flush with the north edge of the core,
10.8 um from its west edge. That column is left for the ingress register and
the SRAM address logic.

The four offset banks (``fakeram7_256x34``, 8.93 x 42.0 um) have all their
pins on the west edge in R0. They stand in two pairs, bank 0 and 1, and bank 2
and 3. The first bank of each pair is mirrored (MY), so the two banks of a
pair face each other across an 8.1 um channel, and the pairs stand back to
back 2.16 um apart. The group table (``fakeram7_128x64``, 16.72 x 21.6 um) is
mirrored too, so its pins face east towards the datapath, and it sits 5.4 um
below the banks, centred between the two channel mouths so that both stay
open to the south.

Every SRAM input needs 50 ps of hold, about five buffers at the fast corner.
Each pair channel serves 88 inputs (address, write data, enable and write of
both banks), so about 440 hold buffers of 0.073 um2 (``BUFx2``), 32 um2 in
all.
With a keep-out of 1.08 um around each macro, a channel keeps 5.94 um of
rows over the 42 um bank height, 250 um2, for those buffers and the routes
into the pins. The rows stop at the keep-outs, so legalization moves every
cell out of them.

.. list-table:: Slice pins
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``req_*``
     - west (M4)
     - from 40% of the height to the north corner, beside the ingress register
   * - ``rep_*``
     - north (M5)
     - east of the SRAMs
   * - ``cpl_*``
     - east (M4)
     - 0.4 of the height, centred on the completion band
   * - ``cmb_*``, ``res_*``
     - south (M5)
     - 56 um astride the middle
   * - ``clk``
     - south (M5)
     - the middle of the edge
   * - ``rsp_*``
     - south (M5)
     - west of the combiner link
   * - ``tbl_*``, ``slice_id``, ``rst_n``, ``scan_*``, ``test_mode``
     - south (M5)
     - east of the combiner link

The combiner link sits in the middle of the south edge because the four slices
share one GDS in R0: the west column reaches the combiner from its east half
and the east column from its west half, so the middle is as near to the centre
column for both. Pins are at least two tracks apart. The floorplan places
them in their regions once, and global placement places them again, next to
the cells that they serve, after a first pass over the cells.

Combiner
--------

The combiner sums one completion a cycle into the partial of its tag, read
from the four partial banks (``fakeregfile_128x64``, 8.36 x 33.6 um). The
banks stand in the centre in two facing pairs, banks 0 and 1 (lanes 0 to 7)
above banks 2 and 3 (lanes 8 to 15), 10.8 um apart, with the lanes of each
pair beside it. As in the slice, the first bank of each pair is mirrored and
the pair shares an 8.1 um pin channel.

Each slice's load link arrives from the side where that slice stands:
``ld0_*`` (north-west slice) on the upper west edge, ``ld2_*`` on the lower
west edge, ``ld1_*`` and ``ld3_*`` on the east edge, each with its credit
output, so each input buffer is placed beside its pins. The result register
and ``res_*`` are on the north edge with ``clk`` at its middle, ``rst_n`` and
the scan pins. ``stat_word`` and ``stat_clear`` are on the south edge, towards
the top's own logic below the combiner.

Top outline used for the budgets
--------------------------------

The partitions' port budgets and M6 bands follow from where the top places
them. With the sizes above, the top is laid out as in the plan: slices in two
rows of two, all R0, the combiner in the centre column, centred on the middle
channel.

.. list-table:: Top outline from the partition sizes
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 488 x 244 um (2:1)
   * - north and south margins
     - 9.89 um each
   * - middle channel
     - 12 um, centred at y = 122 um
   * - west and east margins
     - 9.5 um
   * - channels beside the centre column
     - 12 um
   * - centre column
     - 130.94 um wide, for a combiner of 129.92 um
   * - south row
     - y from 9.89 to 116.0 um
   * - north row
     - y from 128.0 to 234.11 um
   * - combiner
     - x from 179.04 to 308.96 um, y from 57.07 to 186.94 um

The width is set by the columns (2 x 157.03 um of slices, 130.94 um of centre
column, two 12 um channels and two 9.5 um margins), and the height is half
of it. That leaves margins of 9.89 um at the north and south edges, so the
horizontal gap at the binding vertical cut is 31.8 um (channel and both
margins), as the plan's cut needs.

The top's own floorplan (Top level, below) counts the cut row by row and is
larger, 503.82 x 251.91 um. The bands keep their places against the rows and
the middle channel, but the longest top wires grow: the north-west slice's
completions now cross in the north margin, about 370 um instead of 330, and
the east column's requester completions run about 430 um instead of 400.
At 0.5 ps/um that is 20 ps, which the budgets above do not include yet.

M6 bands
--------

The top's horizontal crossings run on M6 over the partitions, so each
partition keeps a third of its M6 tracks free as routing blockages across its
whole width, and its M6 power straps stop at them. The bands lie where the
crossings are.

In a slice, one band of a sixth of the die height lies along the south edge:
the east column's requester completions leave their slices' south edges and
run west over the west column there. The other band, also a sixth, is centred
on the slice's mid-height: the west column's member completions cross the east
column in it and enter the west slice at its ``cpl`` pins, which are centred on
the same height. With the slice die 106.11 um tall the bands are 17.69 um
each, from 0 to 17.69 um and from 44.21 to 61.90 um.

In the combiner the bands follow the slice bands that it meets in the top:
the south row's completion band (top y 54.10 to 71.79 um) along its south
edge, the north row's south band (top y 128.0 to 145.69 um) at 0.61 of its
height, and the north row's completion band (top y 172.21 to 189.90 um) along
its north edge. Each is a ninth of the height, 14.43 um, so the three give a
third.

Power grid
----------

Both partitions have the same grid, built by ``pdngen``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal straps, outside the bands; the supply pins
     - 0.288 um
     - 5.4 um

Vias join M1 to M2, M2 to M5 and M5 to M6. The SRAMs' supply pins are M4
strips, which meet the M5 straps over the macro. Signals route on M2 to M6.
The top feeds each partition from its M7 straps onto the M6 pins. Every
stage joins the cells that it added to the supplies, then searches for
supply pins on no net and runs ``check_power_grid`` on both nets, and stops
on either.

Port budgets
------------

A port budget is the part of the cycle outside the partition, counted from
the mean clock arrival at the partition's registers. For a partition port
that is also a top port it is the top's budget plus the delay of the top's
wire between the two pins. That wire is estimated at 0.5 ps/um with
repeaters every 100 um: the platform's wire model (0.0323 kohm/um and 0.173
fF/um) gives 28 ps across 100 um, and a ``BUFx4`` stage about 25 ps. Links
between the partitions pass one top register stage each way, so their budget
is the register's clock-to-output and the wire from it (150 ps), or, for the
signals that the top's centre column broadcasts to all four slices, the wire
over the whole die height (300 ps).

.. list-table:: Slice budgets (ps, each way)
   :header-rows: 1

   * - Ports
     - Top budget
     - Longest top wire
     - Budget
   * - ``req_*``
     - 425
     - 240 um, south pins to the north row's west edge
     - 545
   * - ``rep_*``
     - 470
     - 130 um, south row to the north pins over the north row
     - 535
   * - ``cpl_*``
     - 380
     - 330 um, east pins to the west column's east edge
     - 545
   * - ``rsp_*``
     - 425
     - 400 um, the east column's south edge to the west pins
     - 625
   * - ``cmb_*``, ``cmb_credit``
     - link
     - half the way to the centre column
     - 150
   * - ``res_*``, ``tbl_*``, ``slice_id``, ``rst_n``
     - link
     - from the centre column to the south row
     - 300
   * - ``scan_*``, ``test_mode``
     - test pins
     - south pins to the north row
     - 300

.. list-table:: Combiner budgets (ps, each way)
   :header-rows: 1

   * - Ports
     - Budget
   * - ``ld{k}_*``, ``ld{k}_credit``
     - 150
   * - ``res_*``
     - 150
   * - ``stat_word``, ``stat_clear``, ``rst_n``, ``scan_*``, ``test_mode``
     - 300

Every budget's minimum is 0 ps. Inputs are driven by ``BUFx4_ASAP7_75t_L``
and outputs load 5 fF, as at the top. In ``shift`` every port has 5 ns each
way. The budgets are estimates until the top is placed and routed.

Scan
----

Synthesis maps every flop to ``DFFHQNx1``, which has the scan twin
``SDFHx1``. The floorplan stage swaps each one for ``SDFHx1`` on the same
nets, with the scan enable on ``scan_en``, so placement and its timing see
the scan flops. The reset synchronizers' first stages have an asynchronous
reset, map to another master and stay off scan. After global placement each
partition's flops are stitched into one chain from ``scan_in`` to
``scan_out``, in a serpentine over 10 um rows. Once the clock tree is built,
each chain is stitched again leaf by leaf, so that most links join two flops
of one clock leaf and need no hold buffer. A synchronizer's first stage is
put just before the stage that it feeds.

Top level
---------

The top is a 2:1 die with the four slices in two rows of two and the
combiner in a centre column between the two slice columns, all five in R0.
``u_slice0`` and ``u_slice1`` form the north row and ``u_slice2`` and
``u_slice3`` the south row, with slices 0 and 2 in the west column. The
combiner is centred on the middle channel, so the top has room of its own
above and below it. The top's own logic (the APB block, the table
controller, the status handshakes, the register stages on the links and on
the result bus, and the synchronizers, 5,105 cells at synthesis) is placed
by the global placer in the channels, the margins and the centre column.
``flow/floorplan/mce_top.tcl`` derives the outline from the partitions'
abstracts and places partitions, pins and grid. The top has its own
floorplan stage, ``flow/scripts/floorplan_top.tcl``, because the common one
sizes the core by utilization and builds a partition's grid. The figures
below come from the last run in ``runs/mce_top_place.rst``, with the
partitions' placed databases of that time (slice 157.032 x 106.110 um,
combiner 127.980 x 127.980 um). The script reads the sizes from the
abstracts, so the outline follows the partitions.

.. list-table:: Top outline
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - die
     - 0 to 503.820
     - 0 to 251.910
   * - west margin
     - 0 to 33.480
     -
   * - west column (``u_slice0``, ``u_slice2``)
     - 33.480 to 190.512
     -
   * - centre column, between channels of 11.976 and 11.988 um
     - 202.488 to 330.480
     -
   * - ``u_combiner``
     - 202.500 to 330.480
     - 65.610 to 193.590
   * - east column (``u_slice1``, ``u_slice3``)
     - 342.480 to 499.512
     -
   * - east margin
     - 499.512 to 503.820
     -
   * - south margin
     -
     - 0 to 17.568
   * - south row
     -
     - 17.568 to 123.678
   * - middle channel
     -
     - 123.678 to 135.552
   * - north row
     -
     - 135.552 to 241.662
   * - north margin
     -
     - 241.662 to 251.910

The script places the partitions on the row and site grid, and
``place_macro`` then moves each by up to 24 nm so that its pins fall on the
top's tracks.

Outline
~~~~~~~

The binding cut is the vertical line at the east column's west edge. Every
wire between the east column and the rest of the engine crosses it, and so
do the west column's completions on their way from the east pins.

.. list-table:: Wires across the cut
   :header-rows: 1

   * - Wires
     - Count
   * - member completions of the west column
     - 664
   * - requester completions of the east column
     - 664
   * - combiner links of the east column, with their credits
     - 534
   * - result bus, once into each row
     - 528
   * - table bus: the shared beat into each row, and each east slice's
       valid, done and answer
     - 68
   * - clock, reset, scan enable, test mode and scan chains of the east
       slices
     - 12
   * - total
     - 2,470

The plan counted 2,167, with the result bus once and the table bus as 40
wires. The global route below finds 2,365 crossings, close to the larger
count.

The horizontal tracks across the line are M6 in the two bands of each east
slice (35.37 um of its 106.11 um, 553 tracks) and, in the open height of the
middle channel and both margins, M2, M4 and M6 at 62.4 tracks a micron (M2
has seven tracks in a 0.27 um row, M4 a pitch of 48 nm, M6 of 64 nm). Each
row carries half of the wires, 1,235. A row's links, results, table bus and
requester completions all leave its south edge, so they cross in the open
height just below the row or in its east slice's bands, by a short jog up on
M7. The open height is therefore sized row by row, each at 75% of its
tracks:

* The middle channel is held to 12 um (11.88 um, 44 rows). It cannot carry
  the whole north row, so the north row's 332 west-column completions cross
  in the north margin instead, and the rest (903 wires, 1,204 tracks) need
  553 band tracks and 10.44 um of channel.
* The north margin carries those 332 completions, which need 7.09 um of
  tracks. Their pins on the east edge, one track apart on M4 and M6, need
  9.11 um, and 10.19 um with a core margin's clearance from the corner, so
  the margin is 10.26 um (38 rows).
* The south margin carries the south row's 1,235 wires (1,647 tracks) less
  553 in the bands of ``u_slice3``: 17.53 um, so 17.55 um (65 rows).

That makes the die 2 x 106.11 + 11.88 + 10.26 + 17.55 = 251.91 um tall. The
columns need 488.48 um of width (the 16.2 um west margin, two slices of
157.032 um, two channels of 11.988 um, the combiner's 129.924 um and a
4.32 um east margin), which at 2:1 is a height of 244.24 um, so the cut sets
the die: 503.82 x 251.91 um. Channels between partitions are held to 12 um,
so the spare width goes to the west margin, which grows from 16.2 um to
33.48 um and carries the west column's ingress, the requester completions
and the APB pins. The centre column is exactly as wide as the combiner. Over the whole cut there are
3,579 tracks, so the 2,470 wires fill 69%.

The west margin is 16.2 um because the west column's 664 ingress wires rise
in it from the south pins to the slices' west edges, on M3, M5 and M7. The
east margin only gives room for access to the pins on the east edge.

Counted over the whole cut as in the plan, the same wires would need a die
494.64 x 247.32 um with margins of 11.61 um each. That outline was placed
and globally routed too. It filled 74.2% of the cut, but the south margin
87%, the east slices' bands 95% and 99%, and the north margin only 9.5%,
since nothing reaches it without a long detour (``runs/mce_top_place.rst``).

Pins
~~~~

Pins sit next to the partition pins that they serve, on the sides that the
specification names. The links whose wires rise or run in the margins
(``req{k}_*``, ``rsp0_*`` and ``rsp2_*``) are spread by the script evenly over
the tracks of their span: left to ``place_pins``, each 332-pin link was
packed into about 11 um of edge next to the cells that it serves, and the
detailed router's first iteration left 2,000 to 4,000 markers at each such
cluster (``runs/route_second_pass.rst``). The pins of the wires that cross a
slice on M6 are placed by the script on the M6 tracks of that slice's bands.
The rest are placed by ``place_pins`` within regions taken from the
partitions' own pin positions, one track apart, on M4 and M6 on the west and
east edges and on M3, M5 and M7 on the north and south edges.

.. list-table:: Top pins
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``req0_*``
     - south
     - the outer half of the west margin, on M3 and M5
   * - ``req2_*``
     - south
     - the inner half of the west margin, on M3 and M5
   * - ``req3_*``
     - south
     - the 40 um west of the east column, on M3 and M5, under the top's
       area below the combiner and the channel
   * - ``req1_*``
     - south
     - the first 40 um under ``u_slice3``, on M3 and M5; the wires rise over
       that slice on M7, since the channel east of the combiner has about
       580 vertical tracks for both east links
   * - ``scan_*``, ``test_mode``
     - south
     - the middle of the centre column
   * - ``rep{k}_*``
     - north
     - over the egress pins of the slice in the north row of that column
   * - ``cpl1_*``, ``cpl3_*``
     - east
     - at the height of their slice's ``cpl`` pins
   * - ``cpl0_*``
     - east
     - the north margin's height, M4 and M6
   * - ``cpl2_*``
     - east
     - on M6, at the bands of ``u_slice3``
   * - ``clk``, ``rst_n``
     - west
     - the middle channel's height
   * - ``rsp0_*``
     - west
     - on M4, from the middle channel up to the APB pins
   * - ``rsp1_*``
     - west
     - on M6, at the bands of ``u_slice0``
   * - ``rsp2_*``
     - west
     - on M4, from the south edge to the top of the lower band of ``u_slice2``
   * - ``rsp3_*``
     - west
     - on M6, at the bands of ``u_slice2``
   * - ``apb_*``, ``pclk``, ``presetn``
     - west
     - between the bands of ``u_slice0``

Layers and grid
~~~~~~~~~~~~~~~

The top routes signals on M2 to M7. Its grid has rails on M1 and M2 along
its own rows and straps on M7 (0.544 um, 10.8 um pitch), M8 and M9 (1.6 um,
10.8 um pitch), with the supply pins on M9. The M7 straps run over the
partitions and meet their M6 supply pins. The vias between M6 and M7 use a
cut pitch of 0.34 by 0.08 um, because pdngen's default puts them 34 nm
apart against 45 nm of V6 spacing, and those between M8 and M9 a pitch of
0.114 um. The grid check of the floorplan stage passes on both nets.

Partitions
~~~~~~~~~~

The top reads an abstract of each partition, written from its placed
database by ``flow/scripts/partition_abstract.tcl``. It runs
``write_abstract_lef``, which closes every layer that holds a shape, M6
included, and then rewrites the obstructions: M1 to M5 closed over the whole
partition. M6 stays open in the abstract. Its closed spans (everything but
the partition's bands) are written beside it, and the top's floorplan draws
them as routing blockages of the top over each partition. We do it this way
because the global router also closes the layer next to a macro's
obstructed layers, so M6 obstructions in the abstract took M7 away over two
thirds of each slice. The pins and the M6 supply pins are as written.

There is no Liberty view of a partition yet, so the timer treats the five
partitions as black boxes at this step. Paths into and out of them are not
timed, and 3,989 endpoints at the top (register inputs and ports behind a
partition pin) have no arrival. The placed timing therefore covers only the
top's own registers, its APB ports and its crossings. The flow's constraint
check passes an unconstrained endpoint only when every startpoint in its
fan-in is a pin of a partition (``black_box_masters`` in
``flow/mce_top.tcl``), and stops on any other. ``make place-mce_top``
writes the abstracts into ``build/mce_top/views/`` again whenever a
partition's placed database changes, and the top's stages follow.

Placed and routed globally
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/top_cut.py`` measures the cut on the global route: for each region
along the line it counts the nets whose route guides cross it, against the
horizontal tracks that the partitions leave open there. Nets that end at the
east slices' west-edge pins (their 664 ingress wires) reach the line without
crossing it and are not counted.

.. list-table:: The cut on the global route
   :header-rows: 1

   * - Region
     - y (um)
     - Crossings
     - Tracks
     - Full
   * - south margin
     - 0 to 17.57
     - 819
     - 1,096
     - 75%
   * - bands of ``u_slice3``
     - 17.57 to 123.68
     - 279
     - 552
     - 51%
   * - middle channel
     - 123.68 to 135.55
     - 681
     - 740
     - 92%
   * - bands of ``u_slice1``
     - 135.55 to 241.66
     - 306
     - 553
     - 55%
   * - north margin
     - 241.66 to 251.91
     - 280
     - 638
     - 44%
   * - whole cut
     -
     - 2,365
     - 3,579
     - 66%

The middle channel stays at 92%: the north row's wires keep to it rather
than jog up into the bands of ``u_slice1``, which stay half empty. 93 of the
crossings over the east slices are on M2 and M4, which the slices close, so
they are overflow. The partitions are abstracts of placed, unrouted
databases, so these figures are estimates.

The placement, the global route and the timing of the top's own logic are in
``runs/mce_top_place.rst``.
