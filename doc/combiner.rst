Combiner
========

``mce_combiner`` sums the load data of all four slices. Each slice sends the
member completions of a load on its ``cmb`` link, which reaches the combiner
as ``ld{k}``, and the combiner keeps one partial sum of sixteen BF16 lanes
for every ``{slice, entry}``. On the last completion of an entry the sum goes
back on ``res``. The partition is built with eight lane adders
(``LANES`` = 8), so a completion passes in two halves on consecutive cycles,
and the combiner takes one completion every two cycles, also when every
completion belongs to one entry. The sum of a tag can then be needed again
before it has been written back, and forward paths cover that case.

The partition holds four input buffers, a round-robin pick, the partial
memory (``mce_sram_partial``, four ``fakeregfile_128x64`` banks), eight lane
adders, the result register and the status word. The core reset is retimed
once (``mce_reset_retime``). ``scan_out`` is tied low in the RTL, and the
flow stitches the chain.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Contents
   * - ``mce_combiner``
     - pick, pipeline registers, forward selection, result register
   * - ``mce_combiner_buffer``
     - one slice's input buffer: eight places, pointers, credit register
   * - ``mce_bf16_adder``, ``mce_bf16_align``
     - one lane adder and its alignment shifter
   * - ``mce_combiner_status``
     - the sticky flags of the status word
   * - ``mce_sram_partial``
     - wrapper of the four partial banks

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ld{k}_valid``, ``ld{k}_entry``, ``ld{k}_first``, ``ld{k}_last``,
       ``ld{k}_status``, ``ld{k}_data``
     - in
     - 1, 5, 1, 1, 2, 256
     - completions of slice k, a one-cycle pulse each, k = 0 to 3
   * - ``ld{k}_credit``
     - out
     - 1
     - one pulse for every completion taken out of buffer k
   * - ``res_valid``, ``res_slice``, ``res_entry``, ``res_status``,
       ``res_data``
     - out
     - 1, 2, 5, 2, 256
     - one result, a one-cycle pulse
   * - ``stat_word``
     - out
     - 32
     - status word
   * - ``stat_clear``
     - in
     - 4
     - bit k clears the flags of slice k
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - in, out
     - 1
     - ``rst_n`` is the synchronized core reset

Every output comes from a register, and ``stat_word`` bits 31:12 and 7:4 are
tied to 0. The ``ld{k}`` data, entry and marks go straight into the place
registers of the buffer. ``ld{k}_valid`` goes to the buffer's pointers, the
overrun flag and the clock-gate enables of its places, through the write
pointer decode and the full check.

Buffers and credits
-------------------

Each slice has a buffer of eight places (``mce_pkg::CREDITS``), one for each
credit that the slice holds after reset. A pulse on ``ld{k}_valid`` writes the
place at the write pointer. The pick takes places in the order they were
written, and the data of a completion is read one edge after its pick, at the
same edge that releases the place. ``ld{k}_credit`` is set by that edge, so it
is high in the cycle after the data was read, once for each completion.

In the engine the credit loop is seven edges long at 16 lanes: the slice's
``cmb`` register, the top's stage, the place write, the pick, the release,
the top's stage back and the slice's credit counter. Eight places would keep
one slice sending a completion every cycle. At 8 lanes the place is released
one edge later, after the second half, and the loop is eight edges long,
which still leaves the credits ahead of the combiner's one completion every
two cycles.

A pulse that arrives while all eight places are in use is dropped and sets
the slice's overrun flag. A slice that follows its credits never sees this.
A place released at an edge takes a new pulse from the next edge on.

Pick and pipeline
-----------------

Each cycle the pick takes the head of one buffer that holds an unpicked
completion, starting with the slice after the one served last. With 16 lanes
this is one completion a cycle whenever any buffer holds one. With 8 lanes
the cycle after a pick carries the second half of the picked completion, and
the pick waits, so it serves one completion every two cycles.

Edges are counted for one completion at 16 lanes whose ``ld`` pulse was
written into its buffer at edge -1. At 8 lanes the first half follows the
same edges and the second half follows one edge behind it. The place is then
released at edge 2, and ``res_valid`` is set at edge 4, with the second half.

.. list-table::
   :header-rows: 1

   * - Edge
     - What happens
   * - -1
     - the pulse is written into a place of the buffer
   * - 0
     - pick; the tag ``{slice, entry}`` is compared with the three operations
       ahead; the partial banks are read at ``{slice, entry}`` (not for a
       first completion); the pick register (s0) is loaded
   * - 1
     - the place's data is read into the data register and the place is
       released (credit); the partial register is loaded from the bank
       output or from a forward path
   * - 2
     - the sum register is loaded with partial plus data (the data itself
       for a first completion)
   * - 3
     - the banks are written with the sum (not for a last completion); the
       result register is loaded for a last completion, and ``res_valid``
       is set

So a completion that meets empty buffers leaves as a result four cycles after
its ``ld`` pulse at 16 lanes, and five at 8 lanes. The SRAM read edge takes
its address straight from the pick,
and its data is registered at the next edge, which leaves the 240 ps of the
bank's read path and the forward select to a whole cycle.

The banks are not read for a first completion and not written for a last
one. A last completion ends the entry, and the next use of the entry starts
with a first completion, which needs no partial.

Results leave in the order in which their last completions were picked. For
one slice that is the order in which the slice sent them.

Forward paths
-------------

A sum is written back at edge 3 of its completion, so the three completions
picked just before a completion of the same tag have sums that the banks do
not hold yet when it reads them at its edge 0. The tag is compared with the
tags in the pick register, the data stage and the sum stage when it is
picked, and the newest match decides. The table is for 16 lanes. At 8 lanes
the tag includes the half, and the same half of a tag comes back two edges
later at the earliest, so only the last three rows occur. The loop forward of
the first row and the lanes' copies of its select are then idle.

.. list-table::
   :header-rows: 1

   * - Same tag picked
     - Newest sum at the operation's edge 1
     - Partial taken from
   * - 1 edge earlier
     - being added
     - the sum register, at the adder input (in the loop)
   * - 2 edges earlier
     - in the sum register
     - the sum register, into the partial register at edge 1
   * - 3 edges earlier
     - written to the banks at edge 0, the edge that reads them
     - the result register, into the partial register at edge 1
   * - 4 or more edges earlier
     - in the banks
     - the bank read of edge 0

For the third row the result register takes the sum at edge 0 although the
completion is not a last one. It is loaded whenever a last completion or a
completion picked at that edge needs it, so ``res_data`` is meaningful only
with ``res_valid``. A bank read and write of one word at the same edge
(third row) is never used, so the macro's behaviour in that case does not
matter.

Only the newest sum stays in the loop. The loop runs from the sum register
through the lane adder, which picks the partial register or the sum register
after its exponent subtract, and back into the sum register. Each lane has
its own copy of this forward select, loaded at edge 1, so that the select
does not reach every lane through a buffer tree inside the loop. Synthesis
must keep the copies (eight at 8 lanes), which are equal registers that
Yosys would otherwise merge (``setattr -set keep 1`` on the cells
``$driver$g_lane*use_newest``
after ``proc`` and ``flatten``).

Lane adder
----------

The BF16 rules are those of the interface chapter (Reduction). The adder
runs two paths side by side and selects one at the end:

* The close path takes effective subtractions with exponents equal, and with
  exponents one apart when the difference loses two or more leading places.
  Its differences are exact, so it has a leading-zero count and a left shift
  but no rounding.
* The far path takes everything else. It aligns both operands against each
  other in parallel, so that the shift does not wait for the exponent
  compare. Two sums are formed with the rounding half-unit already added at
  each place where the result can end, and the sums themselves tell which
  place applies, so rounding needs no increment after the add. An exact half
  clears the last bit, which gives ties to even.

A smaller operand 16 or more exponent steps below the larger one is below a
quarter of its last place, and the result is the larger operand. The adder
also has an ``overflow`` output (finite operands gave infinity), which the
base design leaves unconnected for the overflow flags of the next stepping.

Timing of the loop was checked on one lane between registers
(``make -C tests/unit/combiner timing``): Yosys with the LVT SS libraries,
ABC at 900 ps, then OpenSTA at 0.943 ns with 28 ps uncertainty and 5%
derate, without wire parasitics. These figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - register clock to sum register input (one lane)
     - 730 ps, of which 65 ps is the start register's clock to output
   * - setup slack (one lane)
     - 166 ps
   * - cells of one lane adder, mapped for delay
     - 1,276

Status word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Flag
     - Set when
   * - 3:0
     - invalid
     - a result of slice k leaves whose last addition returned the canonical
       NaN in some lane
   * - 7:4
     - reserved, 0
     -
   * - 11:8
     - overrun
     - a pulse on ``ld{k}_valid`` found buffer k full

A NaN stays a NaN through every later addition, so the invalid flag is set
exactly when some addition of the result's reduction returned the canonical
NaN. A result made of one completion passes its data unchanged and never sets
the flag, even if a lane is a NaN. The invalid flag is set by the edge that
sets ``res_valid``, and the overrun flag by the edge that drops the pulse. A
flag set and cleared at the same edge stays set.

Lane count
----------

``LANES`` is 8 or 16, and 8 is the default from which the partition is
built. With 8, each completion passes as two halves on
consecutive cycles, lanes 0 to 7 first, through the same eight adders. The
first half reads and writes banks 0 and 1, the second banks 2 and 3, at the
same address. Forwarding compares ``{slice, entry, half}``, so a completion's
halves never forward to each other. The place is released, and the credit
returned, after the second half's data is read. The result leaves with the
second half, and the invalid flag covers both halves. The combiner then takes
one completion every two cycles.

The lane count was planned at 16 and set to 8 after the RTL freeze, because
the design synthesized to twice its planned size. The flow's synthesis gave
43,905 cells for the combiner at 16 lanes against the 20,000 planned, and
gives 34,413 at 8. The requirements accept 8 to 16 lanes after trial
synthesis. At 8 the combiner takes one completion every two cycles, so
``reduce_rate_pct`` and ``slice_reduce_rate_pct`` of the top-level testbench
cannot exceed 50, and the specification's limits ask for at least 49. A
16-lane build needs only the default of ``LANES`` set to 16, since the
partition is built from its default, and ``LANES`` = 16 in the testbench
package. The unit testbench runs both counts.

Reset
-----

The retimed core reset clears the buffer pointers and counts, the pipeline's
valid bits, the round-robin pointer, ``res_valid``, the credit registers and
the status flags. Data registers have no reset, and the banks keep their
contents, which no first completion reads. The retime adds one edge, so the
first edge at which the combiner takes a pulse is the second one at which
``rst_n`` is seen high. Results and credits of the edge that first sees
``rst_n`` low are still given; from the next edge on, outputs stay low until
the reset ends.

Clock gating
------------

Every place of every buffer, the data and partial registers, the sum register
and each half of the result register sit behind their own
``mce_clock_gate``, enabled only when they load. The gates open in scan with
``scan_en | test_mode``. With 8 lanes that is 37 gates, and with 16 lanes
36, since the result register then has one half.

Size
----

A quick synthesis of the whole partition (``make -C tests/unit/combiner
synth`` at the default of 8 lanes, and with ``LANES=16``, same libraries and
ABC settings as above) gives these figures, which are estimates. The merged
select was tried at 16 lanes only.

.. list-table::
   :header-rows: 1

   * - Item
     - 8 lanes
     - 16 lanes
   * - cells, with the four banks
     - 34,226
     - 44,087
   * - flops
     - 9,255
     - 9,647
   * - clock gates
     - 37
     - 36
   * - setup slack, register to register, no wires
     - 94 ps
     - 120 ps
   * - the same with the forward select merged into one register
     -
     - 67 ps

The input buffers hold 8,480 of the flops (4 slices, 8 places, 265 bits), and
the data read of the 32 places is the largest block of logic after the
adders. Halving the lanes removes eight adders and 392 flops, but not the
buffers.

Unit testbench
--------------

``tests/unit/combiner`` holds two benches, run by ``make -C
tests/unit/combiner`` with Verilator 5. ``tb_bf16_adder`` checks the lane
adder against a reference that adds in IEEE double and rounds to BF16 (exact
here, because double has more than twice the BF16 precision plus two bits),
over every pair of a list of special values, every significand and sign pair
for exponent gaps 0 to 11 at five exponents, two million random pairs, and
the vectors of ``tests/cases/bf16_add_vectors.txt``. ``SWEEP=1`` adds every
first operand against every second operand whose exponent lies 1 above to 12
below it (235 million pairs).

``tb_mce_combiner`` drives all four ``ld`` links from slice models that keep
credits with the engine's seven-edge loop, sums every entry with the same
reference in the order sent, and checks each result, its order within the
slice, every credit, the buffer occupancy and the status word at every edge.
It runs at ``LANES`` 16 and 8 with three seeds each, in these phases:

.. list-table::
   :header-rows: 1

   * - Phase
     - Checks
   * - first edge after reset
     - a pulse at the first edge after the retimed reset is taken
   * - special values
     - lanes drawn from zeros, subnormals, infinities, NaNs, the largest
       values and ties, on every slice
   * - tag distance 1 to 4
     - one slice, one completion a cycle over d entries in turn; the run
       fails unless the expected forward path is used
   * - idle gap 1 to 3
     - one tag with idle cycles between its completions
   * - entry restarted at once
     - a first completion right behind the last one of the same entry
   * - four slices at full rate
     - completions taken per cycle over 1,000 cycles: at least 0.98 with 16
       lanes, 0.49 to 0.51 with 8
   * - one tag back to back
     - one slice, 1,000 completions of one entry, at least 0.98 a cycle with
       16 lanes, 0.49 to 0.51 with 8
   * - random mixes
     - random rates, entry pools and values, random status clears
   * - status word and clear
     - invalid flags per slice, clears, a clear at the edge that sets
   * - overrun
     - pulses sent without credit into a full buffer are dropped, and only
       that slice's flag is set
   * - reset in mid-traffic
     - no output during reset, traffic again after it

On the 8-lane default, ``make -C tests/unit/combiner`` checked 7,116,580
adder pairs without an error, and ``tb_mce_combiner`` passed at both lane
counts with seeds 1 to 3. Both rate phases took 1.000 completions a cycle at
16 lanes and 0.500 at 8.
