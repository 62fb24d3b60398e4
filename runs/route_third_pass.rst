Third pass: the top to GDS and sign-off
=======================================

This pass took the top from placement to its final stage and its first full
sign-off run, on views of the second-pass partitions (flow of 59e0b85 for
them). The top ran at 8 threads up to global route and at 14 in detailed
route. A rebuild of the slice was started beside it and stopped.

The top's pins
--------------

The second pass left 2,000 to 4,000 router markers at each cluster of top
pins. ``place_pins`` had packed every 332-pin ingress and requester
completion link into about 11 um of edge next to the cells that it serves:
``req0`` and ``req2`` both into x = 22 to 33 um, ``req1`` and ``req3`` both
into the 12 um channel east of the combiner, where every vertical track
was a pin. The floorplan now spreads those six links evenly over the
tracks of their spans (``spread_pins`` in ``flow/floorplan/mce_top.tcl``):

.. list-table::
   :header-rows: 1

   * - Link
     - Second pass
     - This pass
   * - ``req0_*``, ``req2_*``
     - south, x = 22.1 to 33.7 um, together
     - south, x = 1.0 to 16.6 and 17.1 to 33.2 um, on M3 and M5
   * - ``req3_*``
     - south, x = 330.7 to 341.9 um, with ``req1_*``
     - south, x = 302.5 to 341.9 um
   * - ``req1_*``
     - (as ``req3_*``)
     - south, x = 343.0 to 382.4 um, under ``u_slice3``, rising over it on M7
   * - ``rsp0_*``
     - west, y = 125.8 to 135.3 um, on M4 and M6
     - west, y = 123.9 to 153.7 um, on M4
   * - ``rsp2_*``
     - west, y = 9.7 to 24.5 um
     - west, y = 0.6 to 34.7 um, on M4

Global route did not improve. The overflow rose from 17,286 to 23,869, again
mostly on M6 (14,135 then 19,606), and its map shows where it comes from:
a column 40 um wide at the east slices' west edges over the whole height,
and the channel west of the combiner. Each east slice sends its combiner
link, result bus, table bus and requester completions (about 900 wires)
from the middle of its south edge westward, through the 12 um middle
channel or south margin, into the 12 um channel east of the combiner. The
pins were not the cause of the overflow, only of the router's clusters.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1282786        484135           37.74%             6 /  1 / 19606
   M7             2695524        623336           23.12%             1 /  4 / 141
   Total          8814361       2756813           31.28%            19 / 16 / 23869

The clock tree
--------------

The top's scan outputs are now gated by ``test_mode`` at the tree stage
(``flow/scripts/gate_scan_outputs.tcl``), so that none is unknown after
reset. Hold after the tree went from -0.082 to +0.001 ns, and the top's own
port registers from 89 to 65.5 ps of spread at SS, but setup from -0.173 to
-0.221 ns. The worst paths are the same two links that cross a whole slice
or rise 200 um from the south edge, now with ``req1`` longer:

.. code-block:: text

   rsp1_ready  -> u_slice1/rsp_ready   -220.7 ps
   rsp3_ready  -> u_slice3/rsp_ready   -174.1 ps
   req1_valid  -> u_slice1/req_valid   -151.5 ps   (130.7 ps on one wire over u_slice3)
   u_slice1    -> rsp1_valid           -134.2 ps
   req0_valid  -> u_slice0/req_valid    -97.4 ps

Nothing can be placed over a slice, so a wire that crosses one (106 um for
``req1``, 157 um for ``rsp1`` and ``rsp3``) gets no repeater on the way.
These links need a register stage at the top. It would cost one cycle on
``req`` (four to five, five allowed) and on ``rsp`` (three to four, four
allowed); it has not been made.

The slice rebuilt and reverted
------------------------------

The slice's ``rtl`` miss comes from synthesis widening the memory
``u_track.u_count.awaited``, which renames its flops. A rebuild with
``memory -nomap -nowiden`` (commit bd9ae12) ran to detailed route beside
the top: 27,122 cells at synthesis, no memory widened, and the count flops
named ``awaited[entry][slot]`` as in the RTL. Two more settings came with
it:

- The clock gates enabled from an input port in the same cycle got delay
  buffers on their clock after the tree (``skew_clock_gates``), within 35 ps
  of the mean. Only 17 went in: most gates' registers are port registers
  already 18 to 54 ps after the mean, so the window bound them. Setup after
  the tree was -0.047 ns, against -0.062 in the second pass.
- Hold was repaired with 15 ps of margin in place of 8: 4,449 hold buffers
  against 3,269, and 49.2% utilization against 48.7%.

The rebuild was stopped in detailed route. The new netlist's global
placement had placed the slice's pins again next to its new cells, so its
abstract differed from the one the top is built on (``diff`` of the two
LEFs gives 7,304 lines; ``rep_hdr[49]``, for one, moved from x = 151.25 to
154.42 um), and the top's
routes would have missed the new pins. The slice's build went back to the
second pass's databases and the three settings were taken out again
(commit 748a8db). The fix needs the slice's pins frozen first, at their
present places, before the slice is synthesized again.

The top's detailed route
------------------------

With about 24,000 overflow the router's iterations take 35 to 40 minutes
each at 14 threads, so the top stops after its second
(``route_end_iteration`` in ``flow/mce_top.tcl``), and the markers that are
left stand as the route's result. Spreading the pins did not lower the
first iteration's count (58,527 against 57,045); the second iteration took
it to 28,760:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 58527.      (iteration 0, 34 min 48 s)
   [INFO DRT-0199]   Number of violations = 28760.      (iteration 1)
   router_violations 28760
   antenna_nets 0
   unrouted_nets 0

Half of the markers of the last report lie in one 5 um square at the
north-west corner of the combiner, x = 185 to 190 um and y = 200 to 205 um
(6,894), on two-pin repeater nets of the east column's requester
completions that run from x = 339 um over the combiner's upper M6 band to
x = 120 to 160 um in the middle channel. The rest follow the columns of the
global route's map. Shorts on M6 (3,882) and end-of-line keep-outs on M4 to
M7 lead.

The final stage
---------------

The final stage merged the partitions' GDS (1,260,265 fillers at the top).
Its first netlist drove each scan output from two nets: the gate that the
tree stage puts in front of a scan output port got a new net, and the old
net kept the port's name. The four-state check and the scan shift both
stopped on it. The final stage now renames such a net (commit 6372eab), and
both checks pass on the three final netlists (``runs/xcheck.rst``,
``runs/scan_shift.rst``).

Sign-off of the top
-------------------

``signoff run signoff/mce_top.toml --record`` (build/signoff/mce_top, commit
6372eab with the views of 33d5790) ran in 60 minutes at 14 cores. A first
attempt stopped every check that reads the partitions' Liberty (``a macro's
lib has no entry for TT``), so the partitions now get a typical view as
well. The run ends:

.. code-block:: text

   SIGNOFF FAIL mce_top (not signed off): 6 passed; failed: placement, macros, grid, antenna,
   corners, parasitics, sdc, exceptions, goals, record; open: gatesim, equiv, rtl, structure,
   crossings, routing, power, ir, drc, lvs, slack, clocks, electrical, constrained, levels

Every failed check failed only on a row of the pending list that nothing
matched any more, since the rows were written before the top had a
database; the list now holds the top's real misses. Lock, size, design,
bench, coverage and mutants pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause, and what was done
   * - equiv, rtl, gatesim
     - ``u_slice0`` to ``u_slice3`` ``res_data[64]`` differ; 10 of 20
       gate-level runs fail on requester completion data
     - the restitch after the tree moved the old last flop's functional
       load to the new last flop of chain 5; fixed (dd6fb72), the top
       needs its tree again
   * - power, ir
     - not computed
     - the workload fails on the final netlist, as above
   * - structure
     - ``apb_paddr[1:0]`` unread
     - registers are words at byte addresses; listed under ``[[allow]]``
   * - crossings
     - 482 crossings without an entry
     - the handshakes, resets and held registers listed
       (a8e67b2); ``--only crossings`` then passes (build/so_cross)
   * - routing, drc, lvs
     - 37 of 41 routing rules, 26 of 29 DRC rules, 384 shorts
     - the router's 28,760 violations after two iterations
   * - slack
     - setup -0.550 ns, output -0.596 ns, hold -0.214 ns, pulse width
       -0.412 ns
     - wires across a slice get no repeater; no repair after global route
       at this level
   * - clocks, electrical
     - clock slew 784 ps, port register skew 148 ps, 1,555 slew misses
     - clock and data nets detour round the overflow, with no repair
   * - constrained
     - 268 endpoints
     - fed only by partition outputs held constant, which have no arc in
       the views
   * - levels
     - both partitions' runs are OPEN
     - their own rows

The top rebuilt with the restitch fixed
---------------------------------------

The top's tree, global route, two router iterations and final stage ran
again with the fixed restitch (``make route-mce_top`` at 12 threads, then
``make final-mce_top`` at 14; commit e70bb1d). The tree stage gave the same
figures as before (setup -0.221 ns, hold +0.001 ns), global route 23,522
overflow (19,339 on M6), and the router 59,119 then 27,193 violations. On this
database the checks that the fault had failed pass:

.. code-block:: text

   signoff run signoff/mce_top.toml --only equiv,rtl,gatesim   (build/so_fix)
   FAIL  equiv        6 of 7 items passed, 68 s      (the one failure: the pending row, now removed)
   FAIL  rtl          6 of 7 items passed, 78 s      (the same)
   FAIL  gatesim      20 of 21 items passed, 183 s   (the same)

   xcheck: PASS (6_final)                                 netlist c7c7cb0cfe5dee78
   scan shift mce_top: PASS, 7 chains (286 s)

Power and IR drop, which the first build could not compute, ran on it too
(``signoff run --only power,ir``, build/so_power):

.. code-block:: text

   FAIL  power        4 of 5 items passed, 333 s     (the pending row only)
   OPEN  ir           0 of 2 items passed, 1262 s
           fail drop/VDD: 3.1431 % (at most 2.2), 22 mV at clkfeed_u_slice3_6 (421.146, 16.47)
           fail drop/VSS: 14.365 % (at most 2.2), 101 mV at wire26399 (107.892, 134.46)
   figures: power_mw=174.26

The VSS drop sits at a buffer in the middle channel, where the route still
holds the router's violations, among them shorts to the supplies; it has
not been diagnosed. The full sign-off run above was not repeated on this
database, so its other figures stand for the first one; the route is of the
same kind (27,193 violations against 28,760).
