Integration notes
=================

These notes are for the chip team that places ``mce_top`` in the switch. The
ports, registers and their behaviour are in the interface chapter, and the
outline, pins and power grid of every level are in the floorplan chapter.

Views
-----

``make handoff`` writes the views of every level into
``build/handoff/LEVEL/``, building any level that is not yet at its final
database. Chip integration reads the top's views. The partitions' views
describe ``mce_slice`` and ``mce_combiner`` as closed macros, for work on the
top itself. Every view is written from the level's final database and the
parasitics extracted from it, so a rebuilt level gets new views at the next
``make handoff``. ``HANDOFF_BUILD`` can point it at a copy of ``build/``.

.. list-table:: Files in ``build/handoff/LEVEL/``
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the layout. The top's contains the partitions' own layouts. The SRAMs
       are empty cells, to be filled with the macros' layouts.
   * - ``LEVEL.lef``
     - the abstract, with the outline, the signal pins, the ``VDD`` and
       ``VSS`` pins, and every layer that the level uses closed over its area
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing views of the functional mode at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``LEVEL.v``
     - the netlist, without fill and tap cells
   * - ``LEVEL.spef``
     - parasitics of the final layout, one extraction used at every corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode, as sign-off reads them
   * - ``logs/``
     - the log of each timing view's session, and the constraints that the
       view was written under

Each timing view comes from ``write_timing_model`` in an OpenROAD session
that loads its own corner and no other, because with several corners
loaded the tool gives the fast view the slow corner's clock-to-output,
which would hide hold misses at the chip. The views are written without
the constraints' port drivers, because the tool adds the driving cell's
delay, about 25 ps, to every arc. The chip times its own drivers and
wires into the view's pins instead. The tool also sets the derates aside,
so the views carry no on-chip variation, and the chip applies its own, 5%
as at sign-off. The SRAMs have a typical view only, so every arc through
them is an estimate. ``VDD`` and ``VSS`` appear in the views as inputs
without timing.

Clocks
------

``clk`` runs at 0.943 ns in the functional mode and ``pclk`` at 10 ns, with
no phase relation. In scan shift both run at 10 ns. The constraints add
28 ps of uncertainty for setup and 8 ps for hold. ``clk`` enters at the
middle of the south edge, below the open area, and ``pclk`` on the west edge.

The block builds its own tree from the ``clk`` pin to its registers and to
the five partitions, and delays each partition's clock pin so that every
register in the block is clocked at about the same mean arrival. The timing
views give that insertion delay as the ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk``, and every arc includes it. The chip's
tree should treat the ``clk`` pin as a sink whose registers lie that far
inside, as the top does with its partitions, so that the block's registers
are clocked with the chip's own flops. ``pclk`` clocks only the top's APB
registers and is treated the same way.

Resets
------

``rst_n`` needs no minimum width, and ``presetn`` must stay low for at least
3 ``pclk`` cycles (interface chapter, Resets). ``pclk`` must run whenever the
core leaves reset, because the core ends of the table and status handshakes
wait until they have seen the APB ends in reset. The slices and the combiner
do not depend on it. Either reset may be asserted without the other, at any
time, and what each does alone is stated in the interface chapter. No port
takes a transfer while the logic behind it is in reset.

Both resets are asserted asynchronously and released through synchronizers
inside the block, so the chip need not release them in step with a clock.
The constraints bound the paths from ``rst_n`` and ``presetn`` to 943 ps
without clock latency, so that an assertion reaches every synchronizer and
its test bypass within one core cycle, and check no hold on them. In the
shift mode the bound is 5 ns.

Port budgets
------------

A port budget is the part of the cycle that the block leaves to the chip,
counted from the mean clock arrival at the block's registers. An input
budget is the latest time after that edge at which the chip may change the
pin, and an output budget is the time that the chip may take from the pin
to its capturing register. Every minimum is 0 ps. Each input is driven by a
``BUFx4_ASAP7_75t_L`` and each output loads 5 fF.

.. list-table:: Top port budgets in the functional mode
   :header-rows: 1

   * - Ports
     - Side
     - Clock
     - Input budget
     - Output budget
   * - ``req{k}``
     - south
     - ``clk``
     - 425 ps
     - 425 ps
   * - ``rep{k}``
     - north
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``cpl{k}``
     - east
     - ``clk``
     - 380 ps
     - 380 ps
   * - ``rsp{k}``
     - west
     - ``clk``
     - 425 ps
     - 425 ps
   * - APB
     - west
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - ``clk``, and ``pclk`` for chain 6
     - 100 ps
     - 100 ps

The test ports are static in the functional mode, so their 100 ps is
nominal. In the shift mode every port has 5 ns each way.

The constraints find the reference register with ``at_mean_arrival`` from
the sign-off command's ``/opt/signoff/sdc.tcl``, which names the clock pin
of the register nearest the mean arrival as each port delay's
``-reference_pin``. Where that file is not installed, the line that calls it
must be replaced by the clock and the clock pin of such a register.

Power
-----

The top's supply pins are its M9 straps, ``VDD`` and ``VSS``, running north
to south over the whole die height. They are 1.6 um wide and 1.6 um apart,
with one pair every 10.8 um. M8 straps of the same size cross them, and M7
straps of 0.544 um join the partitions' M6 supply pins, which are straps of
0.288 um every 5.4 um. The chip feeds the block from above M9.

The requirements allow 3% of static IR drop per rail. The drops of the
levels add, so the specification's limits share it out as 0.8% inside a
partition, fed from its M6 pins, and 2.2% in the top, measured with every
M9 strap held at the supply. That is the whole 3%, and none of it is left
to the chip. The drop from the chip's bumps to the M9 straps comes on top
and must be held by the chip's own budget. Bumps that feed only some of the
straps also add the drop along M9 between them, which the top's figure does
not contain. The drop is computed with 2.5 mW for each single-port SRAM and
3 mW for each 1R1W SRAM at full rate.

Test
----

Seven scan chains run between ``scan_in[6:0]`` and ``scan_out[6:0]``: one
through each slice, one through the combiner, one through the top's ``clk``
registers and one through its ``pclk`` registers. Shift runs both clocks at
100 MHz with ``scan_en`` and ``test_mode`` high. ``test_mode`` bypasses the
reset synchronizers, so the resets come straight from their pins during test.
The ASAP7 scan flop has only an inverted output, so a chain's shifted data is
inverted at every flop.

Software sequence
-----------------

After a core reset every group is disabled. To bring a group up:

1. Wait the longest completion time of the fabric since the core reset, so
   that no member completion of an earlier request can still arrive.
2. Write the offsets of the group's slots (targets 1 to 4).
3. Write the group word (target 0) with its members, count and ``op`` bits.
   This enables the group for every request that the slice accepts after the
   write completes.

To retire a group, write its group word with count 0. Requests already
accepted finish with the entry that they read. Table commands are one at a
time, so wait for ``TBL_STATUS.busy`` to clear between them.

The fabric must steer each member completion to ``cpl{k}`` by its ``slice``
field, which echoes the replica's, and members must echo ``tag`` unchanged.
