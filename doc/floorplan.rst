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

The combiner was planned at 16 lanes and is built at 8, the smallest count
that the requirements accept, because at 16 it synthesized to more than
twice its planned size. At 8 lanes it takes a completion in two halves on
consecutive cycles. Both partitions are still larger than planned.
Inverters are a fifth of the slice's cells, because ``DFFHQNx1`` has only an
inverted output and every flop that meets a port or a macro pin needs one.
Synthesized cells stay within 1.5 times the specification's ``cells``
setting (38,000 for the slice and 40,000 for the combiner, so 57,000 and
60,000).

.. list-table:: The combiner at 8 lanes (synthesis and floorplan stage, trial run of this pass)
   :header-rows: 1

   * - Cells
     - Flops
     - Clock gates
     - Cell area with scan flops
     - Macro area
   * - 34,413
     - 9,255
     - 37
     - 5,670 um2
     - 1,124 um2

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Utilization
     - Aspect
     - Core
     - Die
     - Die area
   * - ``mce_slice``
     - 44%
     - 3:2
     - 152.712 x 101.790 um
     - 157.032 x 106.110 um
     - 16,663 um2
   * - ``mce_combiner`` (8 lanes)
     - 52%
     - 1:1
     - 114.804 x 114.750 um
     - 119.124 x 119.070 um
     - 14,184 um2
   * - ``mce_top``
     - (partitions and channels)
     - 2:1
     -
     - 523.26 x 261.63 um
     - 136,900 um2

The floorplan stage sizes a partition's core again from every synthesis;
the slice's outline is frozen at 157.032 x 106.110 um with its pins. The
combiner's square follows from 5,670 um2 of cells, about 1,825 taps and its
four banks at 52%. The top's outline is derived below (Top level, Outline).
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
column for both. Pins are at least two tracks apart. The first builds
placed them in these regions, and global placement placed them again next to
the cells that they serve. Those places are now frozen: the floorplan stage
places every pin from ``flow/floorplan/mce_slice.pins_frozen.tcl`` (Partition
pins, below), and global placement no longer moves them.

Combiner
--------

The combiner sums completions into the partial of their tag, read from the
four partial banks (``fakeregfile_128x64``, 8.36 x 33.6 um), with 8 BF16
lanes that take each 256-bit completion in two halves. The banks stand in the
centre in two facing pairs, 10.8 um apart, with the lanes beside them. As in
the slice, the first bank of each pair is mirrored and the pair shares an
8.1 um pin channel.

The combiner sits in the north row of the top, with its south edge on the
middle channel, and every link reaches it through the top's register stages
in the open area below the middle channel (Top level, below). All its signal
pins are therefore on the south edge, from west to east: ``ld0_*``,
``ld2_*``, ``res_*``, ``stat_word``, ``stat_clear``, ``clk``, ``rst_n``, the
scan pins, ``ld3_*`` and ``ld1_*``. Each link keeps its credit output beside
its data, so the stage that serves it and the combiner's input buffer both
sit next to its pins.

M6 bands
--------

The top's horizontal wires cross the partitions on M6, so each partition
keeps a third of its M6 tracks free over its whole width, as routing
blockages. Each partition has one band, along its south edge. Inside it
every second pair of M6 supply straps stays, between the blockages, so the
band's cells are fed from M6 every 10.8 um, and the band is made taller by
what those straps take:

.. list-table::
   :header-rows: 1

   * - Partition
     - Band, from the south edge
     - Straps left in it
     - Free M6
     - Used by the top for
   * - ``mce_slice``
     - 0 to 37.99 um
     - pairs at 7.93, 18.73 and 29.53 um
     - 35.37 um, 552 tracks
     - the requester completions of the east column, the table bus and the
       slice's own south-edge pins
   * - ``mce_combiner``
     - 0 to 25.74 um, and 102.51 um to the north edge
     - pairs at 7.93, 18.73 and 110.53 um
     - 24.00 and 15.69 um, 375 and 245 tracks
     - the requester completions of ``u_slice1`` in the south part; the
       north part is free for the top

The bands of the north row line up in one M6 lane from the west margin to
the east margin just above the middle channel, and the bands of the south
row do the same above the south margin. The combiner's band along its
south edge is only as tall as the requester completions that cross it need
(275 wires at 75%), and the rest of its third lies along its north edge: a
whole third along the south edge covered the lower pair of partial banks,
whose pin channel then left 137 global-route overflow on M3. ``m6_band`` in
``flow/scripts/floorplan.tcl`` draws the blockages from the grid's strap
pitch and offset.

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
fF/um) gives 28 ps across 100 um, and a ``BUFx4`` stage about 25 ps. The
top places repeaters only in its margins, channels and open area, so every
wire in the plan below crosses at most one partition between two repeaters
or registers. Links between the partitions pass one top register stage each
way, so their budget is the register's clock-to-output and the wire from it
(150 ps), or, for the signals that the top's open area sends to all four
slices, the wire to the far row (300 ps).

.. list-table:: Slice budgets (ps, each way)
   :header-rows: 1

   * - Ports
     - Top budget
     - Longest top wire
     - Budget
   * - ``req_*``
     - 425
     - 240 um, south pins up the west margin to ``u_slice0``
     - 545
   * - ``rep_*``
     - 470
     - 130 um, south row over the north row to the north pins
     - 535
   * - ``cpl_*``
     - 380
     - 390 um, east pins along the north margin and down the channel west
       of the combiner to ``u_slice0``
     - 575
   * - ``rsp_*``
     - 425
     - 100 um, west column to the west pins (the east column's requester
       completions end in a top register, 200 ps with its wire)
     - 475
   * - ``cmb_*``, ``cmb_credit``
     - link
     - from the south-edge middle to the open area
     - 150
   * - ``res_*``, ``tbl_*``, ``slice_id``, ``rst_n``
     - link
     - from the open area to the far row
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

The top is a 2:1 die with the four slices in two rows of two, all in R0:
``u_slice0`` and ``u_slice1`` form the north row, ``u_slice2`` and
``u_slice3`` the south row, and slices 0 and 2 the west column. The combiner
stands in the centre column of the north row, with its south edge on the
middle channel. The centre column of the south row is left open: it holds
the top's own logic (link, result and table stages, the table controller and
status handshake) and its repeaters, and the south row's links rise through
it to the combiner. The middle channel then runs clear from the west margin
to the east margin. ``flow/floorplan/mce_top.tcl`` derives the outline from
the partitions' abstracts and places partitions, pins, stage regions and
grid. The figures below use the 8-lane combiner of its first floorplan,
119.124 x 119.070 um.

Wires
~~~~~

Every wire of the top belongs to one of these groups. A group carries only
the bits that the interface leaves free: bits that the interface fixes are
driven by tie cells at the top's pins or at the partition pins that read
them, and inputs that the engine ignores are not wired on (Constant bits,
below). Every port still has its pin.

The links between the slices and the combiner carry a completion or result in
two beats of 128 bits (interface chapter, Partition ports). A link with its
credit is the valid, the upper bit, entry, first, last, bit 0 of the status,
128 data bits and the credit, 139 wires. A result to one slice is the valid,
the upper bit, entry, status and 128 data bits, 137 wires. With 256-bit data
they were 266 and 264, so each is 127 wires narrower.

.. list-table:: Wire groups
   :header-rows: 1

   * - Group
     - Wires
     - From
     - To
   * - ``req{k}``, ingress
     - 328
     - south pins
     - slice k, west edge, 42.5 to 104.0 um above its south edge
   * - ``rep{k}``, egress
     - 321
     - slice k, north edge
     - north pins over column k mod 2
   * - ``cpl{k}``, member completions
     - 278
     - east pins
     - slice k, east edge, 31.8 to 63.6 um above its south edge
   * - ``rsp{k}``, requester completions
     - 275
     - slice k, south edge, 16.7 to 48.4 um from its west edge
     - west pins (slices 1 and 3 through a register stage in the west
       margin)
   * - link k, with its credit
     - 139
     - slice k, middle of the south edge
     - combiner south edge, through ``u_link{k}`` in the open area
   * - result to slice k
     - 137
     - ``u_result_north`` or ``u_result_south`` in the open area
     - slice k, middle of the south edge
   * - table bus and test of slice k
     - 40
     - open area
     - slice k, south edge, east of the link

Region plan
~~~~~~~~~~~

The plan gives every group a region and a layer where it crosses the two
vertical cuts at the inner edges of the slice columns, and where it runs up
or down. Tracks per micron:

.. list-table::
   :header-rows: 1

   * - Region
     - Horizontal
     - Vertical
   * - rows under a soft blockage (south margin, middle channel, above the
       combiner, east margin)
     - 58.6 (M2 25.9 less one track a row for its rail, M4 20.8, M6 15.6)
     - 64.2 (M3 27.8, M5 20.8, M7 15.6)
   * - rows with cells (other margins, channels, open area)
     - 49.4 (M2 at half)
     - 64.2
   * - a partition's band
     - 15.6 (M6)
     -
   * - over a partition
     -
     - 15.6 (M7), less the M7 straps

Blockages keep the global placer's cells out of the regions that carry the
long horizontal runs but for a fifth of their sites, so M2 stays mostly free
there, while the buffers of the wires that leave the slices' south edges can
stand near them. Fully closed, those regions pushed such buffers into the
channels at the partitions' corners and as far as the west margin. An east
slice's south-edge pins reach both the band above them and the channel or
margin below, so the plan counts the two together for the wires that leave
there. No region is planned above 75% of the tracks that the global router
offers (Outline, below).

.. list-table:: Cut at the east column's west edge, in the router's tracks
   :header-rows: 1

   * - Region
     - Height (um)
     - Tracks
     - Groups
     - Wires
     - Full
   * - north margin, above ``u_slice1``
     - 22.14
     - 1,025
     - ``cpl0``
     - 278
     - 27%
   * - band of ``u_slice1`` and middle channel
     - 35.37 free and 11.88
     - 497 and 550
     - ``rsp1``, link 1, result to slice 1, table bus and test of slice 1
     - 591
     - 56%
   * - band of ``u_slice3`` and south margin
     - 35.37 free and 15.39
     - 497 and 713
     - ``rsp3``, link 3, result to slice 3, table bus and test of slice 3,
       ``cpl2``
     - 869
     - 72%

.. list-table:: Cut at the west column's east edge, in the router's tracks
   :header-rows: 1

   * - Region
     - Tracks
     - Groups
     - Wires
     - Full
   * - band of ``u_slice0`` and middle channel
     - 1,047
     - ``rsp1``, link 0, result to slice 0, table bus and test of slice 0
     - 591
     - 56%
   * - band of ``u_slice2`` and south margin
     - 1,210
     - ``rsp3``, link 2, result to slice 2, table bus and test of slice 2
     - 591
     - 49%

.. list-table:: Other regions
   :header-rows: 1

   * - Region
     - Size (um)
     - Tracks
     - Groups
     - Wires
     - Full
   * - north margin above the combiner
     - 7.56 high, 6.48 of it clear
     - 380
     - ``cpl0``
     - 278
     - 73%
   * - south band of the combiner
     - 25.74 high, 24.00 free
     - 375
     - ``rsp1``
     - 275
     - 73%
   * - east margin (vertical)
     - 6.48 wide
     - 416
     - ``cpl0`` rising, ``cpl2`` falling (in different heights)
     - 278
     - 67%
   * - west margin (vertical)
     - 58.10 wide
     - 3,730
     - ``req0``, ``req2``
     - 656
     - 18%
   * - channel west of the combiner (vertical)
     - 11.93 wide
     - 766
     - ``cpl0``, from the north margin down to the pins
     - 278
     - 36%
   * - channel east of the combiner (vertical)
     - 11.93 wide
     - 766
     - ``req1``, from the middle channel up to the pins
     - 328
     - 43%
   * - over ``u_slice0`` and ``u_slice1`` (M7, vertical)
     - 157.03 wide each
     - about 2,200 each
     - ``rep2``, ``rep3``
     - 321 each
     - 15%
   * - open area (vertical, at the middle channel)
     - 143.0 wide
     - 9,180
     - ``req1``, links and results of both rows, ``cpl2``
     - about 1,400
     - 15%

Every region at the two cuts holds one link and one result, so each count
there is 254 wires lower than with 256-bit data: at the east cut 845 - 254 =
591 and 1,123 - 254 = 869, and at the west cut 591 in both regions. The open
area is crossed by the four links, the result bus from the combiner and the
results of the north row, seven buses of 127 wires less, so about 2,300 -
889 = 1,400.

With 256-bit data the two fullest regions were 78% and 94% of the router's
tracks, though 68% and 75% of the raw ones that the plan then counted. The
figures above are the plan's; the global route's own are in the run table
and the record of the top's wiring capacity.

The global router halves a layer's tracks where the layer below is closed
by a macro's own obstruction, when the layer's default via is wider than
0.8 of its pitch (a transition layer, in the router's terms), to leave room
for the via. M6 is such a layer. With M5 closed by the partitions' abstracts,
each gcell of a band offered 4 of its 9 M6 tracks, a slice's band passed
about 200 wires instead of 497, and the router sent the crossings through
the margins (record of the top's global route). The abstracts therefore
leave M5 open over the bands, but for a strip of 1.08 um along the edges
where the pins stand, and the top's floorplan closes the same spans with
routing blockages of its own, which the router does not take as a macro's.
M6 over the partitions' closed spans is closed the same way. No top wire
uses M5 over a partition either way.

The routes that this gives, group by group:

* ``cpl0`` enters on the east edge above the pins of ``cpl1``, rises in the
  east margin, runs west in the north margin above ``u_slice1`` and the
  combiner, and turns down the channel west of the combiner to the east edge
  of ``u_slice0``, through four repeaters, one of them in the strip above
  the combiner.
* ``cpl2`` enters on the east edge below the pins of ``cpl3``, at the
  height of the band of ``u_slice3``, crosses that band on M6 to a repeater
  in the open area east of ``u_link3`` and rises to the east edge of
  ``u_slice2`` through a second (Repeaters, below).
* ``cpl1`` and ``cpl3`` enter beside their slice's pins.
* ``rsp1`` leaves the south edge of ``u_slice1`` in two halves. The first
  runs in its band, crosses the channel east of the combiner, the
  combiner's band, the channel west of it and the band of ``u_slice0`` to
  its register stage in the west margin. The second runs in the middle
  channel under the combiner, rises in the channel west of it and crosses
  above ``u_slice0`` in the north margin, then falls in the west margin to
  the stage. ``rsp3`` runs in the south margin and the open area to the
  channel west of it and crosses the band of ``u_slice2``. Each crosses the
  west slice of its row, 157 um, with no repeater.
* ``rsp0`` and ``rsp2`` run west in the middle channel and the south margin.
* Links and results of the north row run in the middle channel or the band
  of their slice to and from the top of the open area; those of the south
  row run in the south margin or their band to the bottom of the open area. All reach the combiner's south edge from
  the open area.
* ``req0`` and ``req2`` rise in the west margin, ``req3`` in the open area,
  and ``req1`` along the east side of the open area and on through the
  middle channel into the channel east of the combiner.
* ``rep0`` and ``rep1`` leave straight north; ``rep2`` and ``rep3`` cross
  the middle channel and rise over the north row's slice on M7.

``scripts/top_cut.py`` measures the regions on the global route: the nets
whose guides cross each region at the two vertical cuts and at a horizontal
cut through each row, against the tracks that no partition or blockage
closes there. The detailed route starts only when every region is at 75% or
less and the global route has no overflow.

Register stages
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Site
     - Cuts
   * - ``u_rsp_stage1``, ``u_rsp_stage3``
     - west margin, at the height of the band of ``u_slice0`` and
       ``u_slice2``, beside their pins
     - the 330 um wire of the east column's requester completions
   * - ``u_link0``, ``u_link1``, ``u_result_north``
     - the middle channel under the combiner's pins of that link, filled
       from the channel's top
     - slice to combiner, both ways, and the results of the north row
   * - ``u_link2``, ``u_link3``, ``u_result_south``
     - bottom of the open area, under the same pins, halfway between the
       slices and the combiner
     - slice to combiner, both ways, and the results of the south row
   * - ``u_table``, ``u_status``
     - open area
     - table bus and status clear

The requester completion stages are skid stages on valid and ready (Top
level, Requester completion stages). The west column's member completions
and every ingress link have no stage, because a stage there breaks a latency
bar (the design review lists the cases). Their wires run in the margins,
channels and open area, where the placer can put repeaters, and their
budgets above include that wire. Each stage is kept to its site by a
placement region that holds its flops. Nothing of the top is placed over a
partition.

Repeaters
~~~~~~~~~

The resizer buffers every wire longer than about 151 um, and a slice is
157 um wide, so each wire that crosses a slice takes a buffer whose place lies
over the slice. Global placement pushed those buffers off the partitions
into the nearest free sites: the channels at the partitions' corners, where
their wires overflowed, and for ``cpl2`` as far as the west margin (a buffer
at (6.4, 236.4) um on a wire from the east edge at 28 um to ``u_slice2`` at
62 um). The groups that cross a partition therefore get one repeater for
every wire at fixed sites on their route, ``BUFx8`` in boxes that the
floorplan script derives from the partitions, pins and stage sites. The
repeaters of a box stand in the order of the group's pins, row by row, so
that its wires do not cross, and each leaves room for a ``BUFx16f``, since
repair may size it up and legalization does not move a fixed cell. The wire that crosses the partition is marked
``dont_touch``, since no cell can stand over it, and runs between two
repeaters alone: on the stage's own nets the resizer's load splitting
stopped global placement (``RSZ-3006``). The north-west slice's member
completions (``cpl0``) run in margins and channels all the way, so their
repeaters stand less than 151 um apart and none of their wires is kept: a
kept wire of 150 um or more in a margin was laid on M2 and M3 by the global
router and took up to 222 ps. Over a band the kept wire of ``cpl2`` has
only M6.

.. list-table:: Repeaters of the top (boxes in route order)
   :header-rows: 1

   * - Group
     - Wires
     - Boxes
     - Kept from the resizer
   * - ``rsp1``, first half
     - 138
     - channel east of the combiner and channel west of it, both at the
       height of the combiner's band; west margin beside the stage
     - channel west of the combiner to the west margin, 166 um
   * - ``rsp1``, second half
     - 137
     - middle channel under the slice's pins; middle channel between
       ``u_result_north`` and ``u_link1``; channel west of the combiner;
       north margin above it; north margin above the west margin
     - across the north margin above ``u_slice0``, 170 um
   * - ``rsp3``
     - 275
     - channel west of the open area at the height of the band of
       ``u_slice2``; west margin beside the stage
     - channel to the west margin, 166 um
   * - ``cpl0``
     - 278
     - north margin above the east end and the west end of ``u_slice1`` and
       above the combiner; channel west of the combiner beside the slice's
       pins
     - none
   * - ``cpl2``
     - 278
     - open area east of ``u_link3`` at the height of the band of
       ``u_slice3``; open area beside the slice's pins
     - from the port across the band of ``u_slice3``, about 165 to 200 um

Constant bits
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Value
     - At the top
   * - ``rsp{k}_hdr[48:0]`` (``slice`` and ``addr``), ``[57:51]``
       (``group``), ``[73]``
     - 0, 0, 0 and 1
     - tie cells at the port; the slice's pins are left open
   * - ``rep{k}_hdr[57:51]`` (``group``), ``[50:49]`` (``status``),
       ``[48:47]`` (``slice``)
     - 0, 0 and k
     - tie cells at the port
   * - ``cmb_status[1]`` of every link
     - 0, since a refused request sends nothing to the combiner
     - no link register; ``ld{k}_status[1]`` tied at the combiner's pin
   * - ``cpl{k}_hdr[57:51]`` and ``[46:0]``, ``req{k}_hdr[50:47]``
     - ignored by the engine
     - not wired on; the slice's pins are tied at the slice

Before this, the top carried these bits through registers and across the
die, and sign-off counted the 268 top endpoints behind them as unconstrained,
since the partitions' timing views have no arc from a constant.

Outline
~~~~~~~

The die height is the sum of the regions at the east cut: the south
margin, the south row, a middle channel of 11.88 um (44 rows), the north
row and the north margin. The plan counts the tracks that the global router
offers, not raw ones: it holds back 25% on M2 and M4 and 10% on M6, so a
micron of free height gives 0.75 x (22.2 + 20.8) + 0.9 x 15.6 = 46.3
tracks, and a slice's free M6 band 0.9 x 35.37 / 0.064 = 497. A plan of raw
tracks at 75% was full in the router's terms, which is why the replanned
top with 256-bit links did not route (record of the top's wiring capacity).

The south margin is what the south row's wires need beyond the band of
``u_slice3`` at 75%: 868 wires need 1,157 tracks, less 497 in the band,
14.26 um. The south-west slice's 332 requester completion pins need more,
since they stand two tracks apart on M4 and M6 (36.5 tracks a micron) on
the west edge from the core's edge to 4 um above the south row, 15.29 um,
so the south margin is 15.39 um (57 rows). The north margin holds the
combiner's 12.96 um above the north row, its 1.08 um keep-out and the 278
``cpl0`` wires at 75% (8.01 um), 22.14 um (82 rows). That is
2 x 106.11 + 15.39 + 11.88 + 22.14 = 261.63 um, and the die is
523.26 x 261.63 um at 2:1. The growth over the third pass's
503.82 x 251.91 um is the combiner's overhang: at 8 lanes it is still 13 um
taller than a slice, and the wires that cross above it need their own
height.

These figures count M6 with a tenth held back. Since the global route
holds back nothing on M6 (Repeaters, below), the floorplan script counts
47.9 tracks a micron, the north margin comes to 21.87 um (81 rows), and the
die to 522.72 x 261.36 um with a west margin of 59.18 um. Held back by a
tenth, the same floorplan left 2,667 overflow after 15 iterations against
1,237. The plan still counts the bands at their full M6, which the router
does not give them.

The columns need 2 x 157.032 um of slices, two 11.934 um channels, which
stay under 12 um after ``place_macro`` moves a partition by up to 24 nm onto
the top's tracks, and the combiner. The east margin is 6.48 um, for the
rise of ``cpl0``. The rest of the width, 59.72 um, is the west margin, which
carries ``req0`` and ``req2``, the requester completion stages, the APB block
and the west pins.

.. list-table:: Top outline (``flow/floorplan/mce_top.tcl`` on the partitions' abstracts with 128-bit links)
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - west column (``u_slice0``, ``u_slice2``)
     - 59.724 to 216.756
     -
   * - centre column (``u_combiner`` in the north row, open area in the
       south row)
     - 228.690 to 347.814
     -
   * - east column (``u_slice1``, ``u_slice3``)
     - 359.748 to 516.780
     -
   * - south row
     -
     - 15.39 to 121.50
   * - middle channel
     -
     - 121.50 to 133.38
   * - north row
     -
     - 133.38 to 239.49
   * - combiner
     -
     - 133.38 to 252.45
   * - north margin
     -
     - 239.49 to 261.63

Pins
~~~~

Top pins are spread evenly over the tracks of their span, at least two
tracks apart. ``place_pins`` alone packed a 332-pin link into about 11 um
next to the cells that it serves, and the detailed router left thousands of
markers at each such cluster. Pins that meet a partition pin on the same
net are put in the order of those pins along the partition's edge, so that
the wires of a link do not cross and the longest stays short.

.. list-table:: Top pins
   :header-rows: 1

   * - Ports
     - Edge
     - Span
     - Layers
   * - ``req2_*``, ``req0_*``
     - south
     - the outer and the inner half of the west margin
     - M3, M5
   * - ``req3_*``, ``req1_*``
     - south
     - 56 to 28.5 um and 28 to 0.5 um west of the east column
     - M3, M5
   * - ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - south
     - 24 um at the middle of the open area
     - M3, M5, M7
   * - ``rep{k}_*``
     - north
     - over the egress pins of the north-row slice of that column
     - M3, M5, M7
   * - ``cpl2_*``
     - east
     - from the corner to 2 um below the pins of ``cpl3``
     - M4, M6
   * - ``cpl3_*``, ``cpl1_*``
     - east
     - the span of their slice's ``cpl`` pins
     - M4, M6
   * - ``cpl0_*``
     - east
     - from 2 um above the pins of ``cpl1`` to the corner
     - M4, M6
   * - ``rsp2_*``
     - west
     - the south margin
     - M4, M6
   * - ``rsp3_*``, ``rsp1_*``
     - west
     - the free M6 of the band of ``u_slice2`` and ``u_slice0``
     - M4, M6
   * - ``rsp0_*``
     - west
     - the 30 um below the middle channel and the channel itself
     - M4, M6
   * - ``apb_*``, ``pclk``, ``presetn``
     - west
     - above the band of ``u_slice0``
     - M4, M6

The ingress pins of the north-row slice of each column are the ones nearest
that column, since its wires are the longest: ``u_slice0``'s highest ingress
pin is 239.6 um above the south edge, so with its top pin right below the
slice's west edge the wire is 240 um, the length that the slice's budget
allows.

Partition pins
~~~~~~~~~~~~~~

The top is built on the partitions' abstracts, so a partition's pins must
not move when the partition is built again. Each partition's pins are held
in a generated file, ``flow/floorplan/LEVEL.pins_frozen.tcl``, written by
``scripts/freeze_pins.tcl`` from a database and committed. When the file
exists, the floorplan stage places every pin from it and no later stage
moves a pin, and ``scripts/check_floorplan.py`` compares every pin of a
placed database with it, to the nanometre. The slice's file is written from
its second-pass database, on which this plan is drawn: every pin on M4 or
M5, two tracks apart (the check of pin spacing, below, covers it). The
combiner's is written from its first 8-lane placement, with every signal
pin on the south edge, on M3 and M5, two tracks apart (1,376 pins on
114.8 um of edge, 49% of the places).

Clock
~~~~~

The clock enters at the middle of the south edge below the open area. The
farthest partition clock pins, those of the north row, are about 285 um
away, and the requester completion stages about 400 um, against 533 um from
the west edge where the third pass had it. The top builds one tree for its
own registers and the five partition clock pins, and then delays each
partition pin so that the partition's registers are clocked at the mean
arrival of the top's own registers. A partition's insertion delay is the
mean clock arrival of its registers in its final database with extracted
parasitics:

.. list-table:: Insertion delay of the partitions (second pass, final databases)
   :header-rows: 1

   * - Partition
     - SS
     - FF
   * - ``mce_slice``
     - 189.1 ps
     - 113.0 ps
   * - ``mce_combiner`` (16 lanes)
     - 180.4 ps
     - 105.4 ps

The third pass balanced the top against the partitions' global-route views,
whose registers were clocked at 295.9 and 299.8 ps at SS with estimated
wires, so its partitions ran about 110 ps early against the top's own
registers, and the detours of its overflowing routes added the rest of the
291.6 ps spread. The top now reads the figure from the final databases, so
it is built once the partitions are routed.

The top's tree adds its own insertion, about 200 ps at SS to the farthest
pins, to every path between a partition and the top. With 5% OCV on the
clock paths that are not shared, a path from a partition register to a top
register loses up to about 20 ps of setup at SS and 10 ps of hold at FF
beyond what the partition saw alone. The budgets above have no margin for
it on ``req`` and ``cpl``, so those two are the first to check in flat
timing, which runs at SS and FF in both modes.

Power
~~~~~

The requirements allow 3% of static IR drop per rail, shared between the
levels because their drops add: 2.2% at the top and 0.8% in each partition,
as the specification's limits set. Inside a partition's band the M6 straps
stand every 10.8 um instead of 5.4 (every second pair stays, between the
band's blockages), so the band's cells are fed from M6 as elsewhere, at
twice the distance. The band is made that much taller (37.99 um in the
slice) so that its free M6 tracks still number a third.
