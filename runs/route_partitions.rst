Partitions from placement to GDS
================================

Both partitions were taken from synthesis through their detailed route with
``make final-mce_slice`` and ``make final-mce_combiner``, 8 threads each,
run side by side (the flow of commit 7260a1f). Both then went through their
final stage and a full sign-off run. Timing is at SS for setup and FF for hold, both corners in
one session, clocks propagated from the tree on, port budgets counted from
the registers' mean clock arrival. The SRAM views are typical only, so the
figures are estimates. Three changes came out of the first reports, each
with the lines that called for it.

Combiner: one forward-select register a lane
--------------------------------------------

The previous global route of the combiner left -80 ps in the sum loop,
because synthesis merged the sixteen lanes' equal ``use_newest`` registers
into one that drove every lane through a 142 ps buffer tree
(``route_combiner.rst``). ``flow/mce_combiner.tcl`` now names them in
``synth_keep_registers``, and ``synth.tcl`` sets the keep attribute on them
after flattening, so ``opt_merge`` leaves them apart:

.. code-block:: text

   Registers kept apart: c:$driver$g_lane*use_newest
   mce_combiner/$driver$g_lane[15].use_newest
   ...
   DFFHQNx1_ASAP7_75t_L \g_lane[0].u_adder.use_newest_reg  (
   ...                               (16 registers, and s0_use_newest_reg)

The combiner synthesizes to 43,602 cells (43,905 before). Its clock tree
stage then ended at -0.007 ns setup, and its global route at +0.005 ns.

Slice: nine clock gates for the wide registers
----------------------------------------------

The slice's first clock tree stage this session ended at -0.067 ns. Every
failing endpoint was a clock gate's enable fed from an input port in the
same cycle, its clock about 147 ps ahead of the mean because the gate sits
above a tree of 305 (slot ingress) or 278 (response output) registers:

.. code-block:: text

   Endpoint: u_track.u_rsp.u_out_gate.u_icg (rising clock gating-check end-point clocked by clk)
                         299.8  299.8   clock network delay (propagated)
                         625.0  924.8 ^ input external delay
        1    6.3   28.0   13.0  937.8 ^ rsp_ready (in)
   ...
                         142.7 1085.7   clock network delay (propagated)
   ...
                                -66.8   slack (VIOLATED)
   Endpoint: u_request.u_emitter.g_slot[3].u_ingress_gate.u_icg    -37.1

The RTL now gives each of these registers nine gates with the same enable,
each for at most 49 registers (commit a9e44e2; the bench passes all ten runs
with the same figures). The gates' clocks came 83 ps ahead of the mean
instead of 147, and the stage ended at -0.030 ns, the worst endpoints now the
response output gates behind ``rsp_ready`` (-29.6 ps). After global route
and its repair the slice stands at -0.020 ns; the rest is the enable path
from ``rsp_ready`` (four buffers to nine gates) and the store queue's
places behind the same input.

A useful-skew step that moves a failing gate later in the tree, as far as
its registers' outgoing slack and a 35 ps window around the mean allow
(``flow/scripts/skew_clock_gates.tcl``), was tried on the slice's clock tree
database in a scratch session (placement parasitics). Of the 20 gates whose
enable failed, 10 took one buffer and ended between -1.1 and +22.4 ps; the
other 10, among them the response output gates at -21.4 ps, had no room
(their registers already sit late in the window), and the worst slack stayed
at -21.4 ps. The step is part of the ECO stage, which this pass runs at the
top only.

SRAM clocks and hold at the combiner's banks
--------------------------------------------

With each SRAM on a leaf buffer of its own fed from the parent of the
nearest register leaf, the combiner's banks were clocked 30 ps after the
mean at FF, and their write data, which comes straight from the sum loop's
registers, could not take the SRAM's 50 ps of hold without slowing the loop:

.. code-block:: text

                         170.3  170.3   clock network delay (propagated)
                                178.3 ^ u_partial.g_bank[1].u_bank/wclk (fakeregfile_128x64)
                          50.0  228.3   library hold time
                                -16.4   slack (VIOLATED)

The SRAM's leaf buffer is now fed one level higher in the tree. After global
route the combiner's worst hold endpoint is -0.4 ps, at a buffer register.

Hold repair
-----------

The partitions' inputs have no minimum delay at the mean arrival, and scan
links run flop to flop, so hold repair adds many buffers: 9,705 in the slice
and 10,542 in the combiner at the clock tree stage, and 2,768 and 643 more at
global route. Freeing the kit's delay cells for this repair (``repair_hold``
in ``after_place.tcl``) did not change its choice: every cell it added is
``BUFx2_ASAP7_75t_R``. Most of these buffers sit on scan links between flops
on different clock leaves, since the chains are stitched by location before
the tree exists; stitching again by leaf after the tree would remove most of
them. That is not done yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Cells
     - Utilization
     - Clock mean at SS / FF, port registers within
   * - ``mce_slice``
     - clock tree
     - -0.030
     - -1.120
     - -0.008
     - 43,596
     - 51.8%
     - 303.5 / 177.3 ps, 9.4 ps
   * - ``mce_slice``
     - global route (no overflow)
     - -0.020
     - -0.339
     - -0.006
     - 46,363
     - 53.1%
     - 324.6 / 196.0 ps, 10.5 ps
   * - ``mce_combiner``
     - clock tree
     - -0.007
     - -0.049
     - -0.016
     - 60,558
     - 60.9%
     - 268.7 / 156.7 ps, 13.2 ps
   * - ``mce_combiner``
     - global route (no overflow)
     - +0.005
     - 0.000
     - -0.000
     - 61,210
     - 61.2%
     - 301.9 / 183.9 ps, 11.1 ps

Global route used at most 35% of any layer in the slice (M3) and had no
overflow at either partition.

Detailed route
--------------

The detailed router needed far longer than planned: 19 iterations and
2 h 56 min for the slice (18 h of CPU at 8 threads, with the combiner's
route and other runs on the same 15 cores), 15.1 GB at the end.
Violations after each iteration:

.. code-block:: text

   15423 2721 2364 150 29 10 10 2 2 2 2 1 1 1 1 1 1 1 0

The combiner went the same way to 59 violations after its third iteration,
stayed at 10 to 14 through its 30th, fell to 2 at its 31st and ended after
53 iterations and 3 h 46 min (22 h of CPU) with those 2 left, both M5
spacing between the clock and a result data input at its clock pin, in the
middle of the north edge:

.. code-block:: text

   16189 2073 1193 59 36 35 35 22 22 14 14 11 11 10 ... 10 11 2 2 ... 2
   violation type: Metal Spacing
           srcs: net:res_data[49] net:clk
           bbox = (63.9240, 127.6210) - (63.9840, 127.7100) on Layer M5

The stage writes its database before it stops on the violations, so the
final stage ran on it (by its script, as for the slice). The combiner's
final stage reads +0.098 ns setup at SS and -0.032 ns hold at FF on the
flow's own extraction, with the mean clock arrival at 180.8 ps (SS) and
port registers within 33.0 ps. Scan shift on its final netlist passes
(9,647 flops, inverted parity, 117 s). Both partitions' markers sit at their
clock pin (the slice's 2 DRC markers at (78.5, 0.04) um, the middle of its
south edge); why is not analysed yet. The layout picture is
``mce_combiner_route.png``.

Final stage of the slice
------------------------

The first final stage stopped at the filler step:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

RVT and SLVT cells stand on implants of their own, so each flavour needs its
own fillers; with all three (commit f7c4eca) the stage wrote the database,
DEF, netlist, parasitics and GDS. On its own extraction the slice reads
+0.044 ns setup at SS and -0.058 ns hold at FF, with the mean clock arrival
at 203.5 ps (SS) and 119.5 ps (FF), port registers within 38.8 ps. The
final stage was run by its script with the environment that make gives it,
since the shared scripts had changed for the top after the slice's clock
tree stage (make would start the slice again from there). The layout
picture is ``mce_slice_route.png``.

Sign-off of the slice
---------------------

``signoff run signoff/mce_slice.toml -j 6 --record`` (both modes, about 35
minutes) ended:

.. code-block:: text

   SIGNOFF FAIL mce_slice (not signed off): 5 passed; failed: mutants, gatesim, equiv, crossings, placement, macros, grid, antenna, power, lvs, corners, parasitics, electrical, sdc, constrained, exceptions, record; open: rtl, structure, routing, ir, drc, slack, clocks
   figures: ... setup_slack_ns=-0.037264 hold_slack_ns=-0.004489 timed_endpoints=38364 ...

Most of the failed checks failed only on the pending list, whose general
rows named checks that now pass ("nothing fails under the pending row
mce_*:gatesim: remove the row"): gate-level simulation of every run on the
synthesized and the final netlist, equivalence of the final netlist to the
synthesized one (8,974 registers), LVS (0 shorts, 0 opens of 43,909 nets),
electrical, crossings, constraints, placement, grid and power (31.8 mW on the
workload at TT). The pending list now holds one row for each item that
fails, with its figure:

.. code-block:: text

   setup/func/SS   -0.037264 ns, rsp_ready to u_track.u_rsp.g_out[2].u_out_gate.u_icg/ENA; 72 of 18301 endpoints miss
   hold/func/FF    -0.004489 ns, u_track.u_result_queue.g_place[10].place[55]_reg/QN to ...g_place[8].place[55]_reg/SI; 24 endpoints
   port_skew/func/SS/clk  0.053807 ns (at most 0.04715); 440 of 6035 port registers over (TT 41.8 ps and FF 38.7 ps pass)
   drop/VDD        1.0254 % (at most 0.8), 7.18 mV at u_request.u_group.u_ram
   rule/M5.S.1     2 of 'Min. horizontal spacing between M5 : 24nm' at (78.52, 0.04) in mce_slice
   rules/Metal_Spacing/M4  1: VDD and clknet_0_u_request.u_emitter.g_slot[2].g_ingress[2].u_ingress_gate.gated_clk
   constant_output 67 constant outputs not listed under [[allow]]
   unread_input    64 unread inputs not listed under [[allow]]
   rtl/registers   759 of 8930 registers' next states differ from the RTL
   mutants/all     80 % (at least 85), 24 of 30 caught

The remaining setup miss is the path that the clock gate split shortened
but did not close; the ECO stage's gate skew and setup repair, and the hold
mending, have not run on the slice. The register mismatch against the RTL
is not analysed yet: the final netlist equals the synthesized one and
passes gate-level simulation of every run.

Sign-off of the combiner
------------------------

``signoff run signoff/mce_combiner.toml -j 6 --record`` (both modes, about
33 minutes, with the earlier pending list):

.. code-block:: text

   SIGNOFF FAIL mce_combiner (not signed off): 6 passed; failed: gatesim, equiv, rtl, crossings, placement, macros, grid, antenna, power, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, record; open: structure, routing, ir, slack, electrical
   PASS  mutants      2 of 2 items passed, 1835 s

Every failed check failed only on a general pending row. Setup holds at
+0.011 ns at SS; DRC, LVS, equivalence (also against the RTL), gate-level
simulation and the mutants pass; power is 41.7 mW on the workload at TT.
The items that fail, each now a pending row:

.. code-block:: text

   hold/func/FF    -0.002419 ns, ld2_data[114] to g_buffer[2].u_buffer.g_place[4].data[114]_reg/D; 7 of 19650 endpoints miss
   drop/VDD        1.902 % (at most 0.8), 13.3 mV at u_partial.g_bank[0].u_bank
   rules/Metal_Spacing/M5  clk and res_data[124] at 63.846 127.618 um, clk and res_data[49] at 63.954 127.665 um
   constant_output 24 constant outputs not listed under [[allow]]
   port_buffers    1 ports meet logic with no buffer or pad between: scan_out

Both partitions miss the 0.8% IR-drop budget (slice 1.03%, combiner 1.90%),
worst at an SRAM, on a grid of M5 and M6 straps at a 5.4 um pitch.

The slice's run again with the new pending list (same layout, about 35
minutes) ends:

.. code-block:: text

   SIGNOFF OPEN mce_slice (not signed off): 20 passed; open: mutants, rtl, structure, routing, ir, drc, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The combiner's run has not been repeated with the new list.
