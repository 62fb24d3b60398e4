Top placement: sizing the die by the binding cut
=================================================

The top was floorplanned, placed and globally routed four times, with the
partitions as abstracts, to set the die by the cut at the east column's west
edge. ``scripts/top_cut.py`` measured the cut on each global route. The
first run used abstracts written from the plan's sizes and pin sides; the
others used abstracts of the partitions' placed databases
(``flow/scripts/partition_abstract.tcl``). The derivation of the last
outline is in the floorplan chapter.

The plan's first sizes (slice 139.5 x 93.0 um, combiner 95.7 um) and its
count of 2,167 wires gave 434.16 x 217.08 um with 9.45 um margins, exactly
75% by the count. The route disagreed, because the result bus drops into
both rows and the table bus is 68 wires, not 40:

.. code-block:: text

   region             y from     y to          M2          M4          M6         all   fill
   south margin         0.00     9.46   227/245     208/197     154/148     589/590    99.8%
   u_slice3             9.46   102.61    72/0       139/0       373/486     584/486   120.2%
   middle channel     102.61   114.48   274/307     253/247     194/186     721/740    97.4%
   u_slice1           114.48   207.63    29/0        68/0       363/486     460/486    94.7%
   north margin       207.63   217.08    29/245      11/197       0/148      40/590     6.8%
   Crossing nets 2318, crossings 2394 on 2892 tracks: 82.8% full (limit 75%)

With the placed partitions (slice 157.032 x 106.110 um, combiner 129.924 um)
the columns set the width, 488.48 um, and the plan's count fitted easily in
half of it. The route found 77.7%, and the bands of ``u_slice1`` overflowed.
Counting the wires that the route had shown (2,470) over the whole cut gave
494.64 x 247.32 um and 74.2% measured, but the south margin and the east
slices' bands were still 87% to 99% full while the north margin held 9.5%:
each row's own links, results, table bus and requester completions leave its
south edge, and nothing reaches the north margin without a long detour.

The fix sizes the open height row by row. The north row's west-column
completions now cross in the north margin, with their pins on the east edge
beside it, which leaves the middle channel (held to 12 um) to the rest of
that row, and the south margin is sized for the south row. The die grew by
1.9% in each direction and the cut dropped to 66%:

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Margins S / N (um)
     - Cut by count
     - Cut on the route
     - Fullest region
     - Overflow
     - WNS (ns)
     - Hold (ns)
   * - plan's sizes and count
     - 434.16 x 217.08
     - 9.45 / 9.45
     - 75.0%
     - 82.8%
     - bands of ``u_slice3``, 120%
     - 156,162
     - +0.268
     - +0.007
   * - placed partitions, plan's count
     - 488.70 x 244.35
     - 15.93 / 4.32
     - 69.7%
     - 77.7%
     - bands of ``u_slice1``, 111%
     - 248,002
     - +0.166
     - +0.015
   * - 2,470 wires over the whole cut
     - 494.64 x 247.32
     - 11.61 / 11.61
     - 74.9%
     - 74.2%
     - bands of ``u_slice3``, 99%
     - 234,060
     - +0.161
     - +0.015
   * - 2,470 wires, row by row
     - 503.82 x 251.91
     - 17.55 / 10.26
     - 69.0%
     - 66.1%
     - middle channel, 92%
     - 211,943
     - +0.160
     - +0.016

Overflow is the global router's total at the end of three iterations. The
first run used the global placement stage before it had port buffers.

Placed figures of the last run
------------------------------

.. code-block:: text

   setup_wns_ns 0.160
   setup_tns_ns 0.000
   hold_wns_ns 0.016
   die_um 503.820 x 251.910
   core_um 501.660 x 249.750
   cell_area_um2 2753.4
   macro_area_um2 83523.9
   utilization_pct 68.9
   cells 20880

Setup is at SS and hold at FF, with ideal clocks and placement parasitics.
The worst core path among the top's own registers has 160 ps of slack
(``u_core_reset_retime.retimed_reg`` to ``slice_res_valid[1]_reg``), the
worst APB port path 4.34 ns, and the worst bounded crossing 160 ps (``rst_n``
to the same register). With parasitics from the global route the setup slack
is 155 ps and the hold slack 16 ps. The 20,880 cells are 4,831 of the
top's own logic (synthesis buffers removed), 2,743 port buffers, 5,046
repeaters and repair buffers on the long wires to and between the
partitions, and 8,260 taps and end caps. ``mce_top_place.png`` shows the
placed top.

Most of the overflow is not at the cut. In the router's congestion report
87% of it lies over the partitions, on routes pushed across closed layers.
The largest share is vertical: the south row's egress rising over the north
row and the result bus dropping to the south row, on M7, the only vertical
layer there. The router's resource table counts only 49% of the die's M7
tracks. With a third of the die open, that leaves it about half of M7 over
the partitions, less the M7 straps, against the full M7 that detailed
routing will have there.

Placement by make
-----------------

``make place-mce_top`` now rebuilds the placed top from the repository and
the partitions' placed databases. It writes both abstracts into
``build/mce_top/views/`` with ``partition_abstract.tcl``, runs the top's own
floorplan stage (``floorplan_top.tcl``) and then the common global placement
and placement stages, each rerun only when the content of its inputs
changes. The constraint check in those stages now passes an unconstrained
endpoint only when every startpoint of its fan-in is a pin of a master named
in ``black_box_masters`` (the two partitions, set in ``flow/mce_top.tcl``),
and stops on any other:

.. code-block:: text

   check_setup: 3989 unconstrained endpoints behind pins of mce_slice, mce_combiner

To see that it still stops, an output port was added to a copy of the placed
top on the output of one of the top's registers, with no output delay:

.. code-block:: text

   check_setup: 3989 unconstrained endpoints behind pins of mce_slice, mce_combiner
   Warning: There is 1 output port missing set_output_delay.
     probe_out
   Warning: 1 unconstrained endpoints are not behind a black box.
     probe_out
   check stopped: check_setup found unconstrained or unclocked logic

The run used the slice's placed database of the admission change and the
combiner's of the later RTL (127.980 um square, 1.944 um smaller than in the
hand run). The outline is set by the cut, so the die did not change, and
the combiner moved to (193.860, 65.610) um to stay centred. On 8 threads,
synthesis and both abstracts took about 15 s together, the floorplan 4.0
minutes, global placement 2.9 and placement 4.9, 12 minutes in all. After a
message in ``setup.tcl`` changed, the three OpenROAD stages ran again and
gave the same figures to the last digit, and ``make place-mce_top`` with
nothing changed does no work.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hand run
     - ``make place-mce_top``
   * - setup WNS at SS (ns)
     - +0.160
     - +0.199
   * - setup TNS (ns)
     - 0.000
     - 0.000
   * - hold WNS at FF (ns)
     - +0.016
     - +0.015
   * - die (um)
     - 503.820 x 251.910
     - 503.820 x 251.910
   * - cells
     - 20,880
     - 20,909
   * - cell area (um2)
     - 2,753.4
     - 2,759.0
   * - utilization
     - 68.9%
     - 68.5%

The worst setup path now runs from ``rst_n`` to
``u_table.seq_slice[1]_reg`` through 36- and 22-load nets (199 ps). At
global placement, before repair, the worst slack was -94 ps on one endpoint.
``scripts/check_floorplan.py mce_top`` passes on the placed database, and
``make early-mce_top`` passes lock, exceptions, constrained and sdc on the
synthesized netlist. ``signoff run --early`` on the placed database passes
the same four and the tap rule (12,643 cells on a row), and notes that
``scan_out[0]`` to ``scan_out[4]`` have no driver yet, since only the black
boxes drive them. CI keeps the early run on the netlist, because the placed
top needs both partitions placed first. The flow has no global route of the top, so the cut
was only counted from pin positions on the placed database: 2,195 nets
cross it, 61.3% of its 3,579 tracks. ``mce_top_place.png`` shows this run.

Not checked or open
-------------------

- The partitions have no Liberty view, so they are black boxes to the
  timer. 3,989 endpoints at the top have no arrival, all of them behind a
  partition pin. The hand runs replaced the flow's constraint check in a
  local copy; ``make place-mce_top`` now passes these endpoints by the level
  setting above, and the paths into and out of the partitions stay untimed.
- Global routing is not a stage of the top's flow yet. The hand runs ran it
  on the placed database with ``global_route -allow_congestion
  -congestion_iterations 3``; the default 50 iterations had not finished
  after 12 minutes on the first outline. So the cut of the last run has no
  figure from a route.
- ``buffer_ports`` put no buffer on the inputs that reach only partition
  pins (``req*`` and ``cpl*``), so sign-off's port buffer rule is open there.
- 173 pins exceed the slew limit after placement, among them the first
  stages of the four reset synchronizers (540 ps at D and SETN), which one
  tie cell feeds across the die.
- The hand runs failed ``scripts/check_floorplan.py mce_top`` on the supply
  pins on M9 and on the chains through the partitions. Both were faults of
  the check, which now expects M9 and follows a chain through its partition
  (``check_floorplan_fault.rst``).
- The scan ports' functional delays in the committed SDC are 100 ps; these
  runs had 0 ps, which ``signoff run --early`` rejects. The early run on the
  synthesized netlist with the committed SDC passes lock, sdc, constrained
  and exceptions.

Channels beside the centre column
---------------------------------

The runs above gave the 2:1 die's spare width to the centre column, which
left 20.6 um between each slice column and the combiner, against the 12 um
that the requirements allow between partitions. ``scripts/check_floorplan.py``
now measures every channel between neighbouring partitions, and it failed on
that database::

   FAIL: channel u_combiner to u_slice1 20.628 um, above 12.0 um
   FAIL: channel u_slice0 to u_combiner 20.616 um, above 12.0 um
   FAIL: channel u_slice2 to u_combiner 20.616 um, above 12.0 um

The spare width now goes to the west margin (33.48 um), where the west
column's ingress rises, and the centre column is as wide as the combiner.
``make place-mce_top`` with that floorplan:

.. list-table::
   :header-rows: 1

   * - Run
     - West margin (um)
     - Channels beside the combiner (um)
     - WNS (ns)
     - Hold (ns)
     - Utilization
   * - spare width in the centre column
     - 16.20
     - 20.62
     - +0.199
     - +0.015
     - 68.5%
   * - spare width in the west margin
     - 33.48
     - 11.98
     - +0.212
     - +0.016
     - 68.5%

The cut by count is 69.0% (3,582 tracks); it was not measured on a global
route for this outline, because the flow has no global-route stage for the
top yet.
