Integration notes
=================

These notes are for the chip team that places ``mce_top`` in the switch. The
ports, registers and their behaviour are in the interface chapter.

Clocks and resets
-----------------

``clk`` runs at 0.943 ns and ``pclk`` at 10 ns, with no phase relation. Both
enter on the west edge. The block's clock tree starts at the ``clk`` pin and
balances the five partitions against their own insertion delay, so the chip's
tree should treat ``clk`` as one sink.

Hold ``rst_n`` low for at least 4 ``clk`` cycles with the clock running, and
``presetn`` for at least 3 ``pclk`` cycles. ``pclk`` must run whenever the
core leaves reset, because the core ends of the table and status handshakes
wait until they have seen the APB ends in reset; the slices and the combiner
do not depend on it. Either may be asserted without
the other, at any time, and what each does alone is stated in the interface
chapter. No port takes a transfer while the logic behind it is in reset.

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
time: wait for ``TBL_STATUS.busy`` to clear between them.

The fabric must steer each member completion to ``cpl{k}`` by its ``slice``
field, which echoes the replica's, and members must echo ``tag`` unchanged.

Test
----

Seven scan chains run between ``scan_in[6:0]`` and ``scan_out[6:0]``: one
through each slice, one through the combiner, one through the top's ``clk``
registers and one through its ``pclk`` registers. Shift runs both clocks at
100 MHz with ``scan_en`` and ``test_mode`` high. ``test_mode`` bypasses the
reset synchronizers, so the resets come straight from their pins during test.
The ASAP7 scan flop has only an inverted output, so a chain's shifted data is
inverted at every flop.

Port timing
-----------

Every top port is timed against the mean clock arrival at the block's
registers, with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Input budget
     - Output budget
   * - ``req{k}``
     - south
     - 425 ps
     - 425 ps
   * - ``rep{k}``
     - north
     - 470 ps
     - 470 ps
   * - ``cpl{k}``
     - east
     - 380 ps
     - 380 ps
   * - ``rsp{k}``
     - west
     - 425 ps
     - 425 ps
   * - APB
     - west
     - 5 ns
     - 5 ns
   * - every port in ``shift``
     - 
     - 5 ns
     - 5 ns

Power
-----

The static IR-drop limit of 3% a rail is shared between the levels: 0.8%
inside a partition, fed over its area from its M6 supply pins, and 2.2% at the
top, fed at the chip's M9 feed points. The SRAM figures used for power and
drop are 2.5 mW for each single-port macro and 3 mW for each 1R1W macro at full
rate.
