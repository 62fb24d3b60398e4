Overflow flags
==============

The second late change gives the combiner one sticky overflow flag for each
slice, in bits 7:4 of its status word, which the base design reserves and
reads as 0. Bit 4 + k belongs to slice k. The flag of slice k is set when an
add of one of slice k's loads turns finite lanes into an infinity, and it
stays set until software clears it through ``CMB_CLEAR`` or the core domain
is reset. Software reads it in ``CMB_STATUS`` beside the invalid and overrun
flags, so it can tell a sum that left the BF16 range from one that was
infinite in the members' data already. The change belongs to the next
stepping and to the ECO revision of the combiner. Everything in the other
chapters holds for it, except the statements listed at the end of this
chapter.

The change is made after netlist freeze, so the frozen RTL, testbench, model
and scripts stay as they are. The RTL and test changes are patches in
``eco/eco2/``, which ``make eco-src-eco2`` applies to a copy of the sources in
``build/eco/eco2/src``, and ``make eco-bench-eco2`` runs the top-level
testbench and the combiner's unit benches in that copy. The layout change is
an ECO on the combiner's routed database, signed off with
``signoff/mce_combiner_eco2.toml``.

What sets the flag
------------------

The combiner's BF16 rules are those of the interface chapter (Reduction), and
overflow is judged on the rounded sum, as IEEE 754-2019 does in section 7.4
(Overflow): an add overflows when the sum of its two finite operands, rounded
to nearest even with an unbounded exponent, is larger in magnitude than the
largest finite value, 0x7F7F (3.3895e38). The result is then the infinity of
the sum's sign, as before, and the flag is set. Subnormal operands count as
zeros and zeros as finite, so an add with one of them is exact and never
overflows. Each add of a reduction is judged alone, lane by lane.

.. list-table:: One add of one lane
   :header-rows: 1

   * - Operands
     - Result
     - Overflow flag
     - Invalid flag
   * - two finite values whose rounded sum is above 0x7F7F in magnitude,
       for example 0x7F7F + 0x7F00
     - infinity of the sum's sign
     - set
     - no
   * - 0x7F7F + 0x7B00, the sum exactly half a unit in the last place above
       0x7F7F
     - a tie, which rounds to the even neighbour, infinity (0x7F7F is odd)
     - set
     - no
   * - 0x7F7F + 0x7AFF or 0x7F7F + 0x7A80, below that half unit
     - 0x7F7F
     - no
     - no
   * - an infinity and a finite value, for example 0x7F80 + 0x7F7F
     - the infinity
     - no
     - no
   * - two infinities of one sign
     - that infinity
     - no
     - no
   * - two infinities of opposite sign
     - 0x7FC0
     - no
     - set with the result
   * - a NaN and anything
     - 0x7FC0
     - no
     - set with the result
   * - the first completion of an entry, which is not added
     - its data unchanged, also an infinity or a NaN
     - no
     - no

So an infinity taken from an operand is never an overflow, and a single-member
load never sets the flag. A NaN result sets only the invalid flag, whatever
the lanes were before.

The flag set belongs to the slice whose load the sum belongs to: the slice k
whose link ``ld{k}`` brought the completion, which is also ``res_slice`` of the
result. Loads of other slices never set it, and a slice's flag does not tell
which of its loads or lanes overflowed.

Partial sums
------------

Every add sets the flag, whether its sum goes back into the partial banks or
into the result register. The adder's ``overflow`` output (operands finite,
far path, rounded into the infinity) is ORed over the lanes of the operation
in the sum stage and decoded by the operation's slice, and the flag is set by
the edge that loads the sum register, edge 2 in the pipeline table of the
combiner chapter. At 8 lanes each half is one add of eight lanes: an overflow
in lanes 0 to 7 sets the flag at edge 2, one in lanes 8 to 15 at edge 3.

A partial that overflows is therefore reported even if the result does not
show it. With members 0x7F7F, 0x7F7F and 0xFF80 in one lane, in that order, the
first add overflows to +infinity and sets the flag, and the second add,
+infinity plus -infinity, makes the lane 0x7FC0 and sets the invalid flag with
the result. The result then has a NaN and both flags. The same three values in
another order, 0x7F7F + 0xFF80 first, give -infinity from an operand and no
flag at all, because the order of the adds is the order in which the slice
accepted the completions. Setting the flag only at the last add would miss
the first case, since a NaN stays a NaN through every later add.

.. list-table:: Edges of one overflowing completion, idle combiner
   :header-rows: 1

   * - Edge
     - 16 lanes
     - 8 lanes
   * - -1
     - ``ld{k}`` pulse written into buffer k
     - the same
   * - 2
     - overflow flag set, with the sum in the sum register
     - flag set if lanes 0 to 7 overflowed
   * - 3
     - result beat and the invalid flag, for a last completion
     - flag set if lanes 8 to 15 overflowed, and the lower result beat for a
       last completion
   * - 4
     -
     - upper result beat and the invalid flag, for a last completion

The overflow flag of a last completion is therefore set before its invalid
flag, one edge before it at 16 lanes and one or two at 8.

Clear, reset and APB
--------------------

``stat_clear`` bit k clears the overflow flag of slice k together with its
invalid and overrun flags, as before. A flag that is set and cleared at the
same edge stays set, as the other flags do. The clear stands for the flags
that software has already read, and an overflow at the clear's own edge came
after the sample that software read, so clearing it would lose an overflow
that was never reported. An overflow at any later edge sets the flag again.

The retimed core reset clears the four flags with the other status flags, so
after a core reset every flag reads 0 until a new overflow. ``CMB_STATUS``
reads 0 in accesses whose setup phase ends on or after the third ``pclk``
edge after ``rst_n`` falls, until the first sample after the reset. The APB
reset does not reach the
combiner: the flags are kept, ``CMB_STATUS`` reads 0 after the APB reset until
the first new sample, within 3 ``pclk`` cycles of the block leaving reset, and
then shows them again. A ``CMB_CLEAR`` write that is still crossing when the
APB reset starts is dropped unless the ``clk`` side had seen it, as in the
top chapter.

The flags reach APB through the status handshake of the top, which carries
the whole status word. The top is not changed.

.. list-table:: APB registers, ECO revision
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Meaning
   * - 0x020
     - ``CMB_STATUS``
     - 3:0
     - invalid flag of slice 0 to 3
   * -
     -
     - 7:4
     - overflow flag of slice 0 to 3
   * -
     -
     - 11:8
     - overrun flag of slice 0 to 3
   * -
     -
     - 31:12
     - reserved, read 0
   * - 0x024
     - ``CMB_CLEAR``
     - 3:0
     - bit k set clears the invalid, overflow and overrun flags of slice k

A flag set in the combiner reads as set in ``CMB_STATUS`` at most 6 ``pclk``
cycles and 3 ``clk`` cycles later (the top chapter), well within the 8
``pclk`` cycles plus 8 ``clk`` cycles that the interface chapter promises. On
an idle combiner the flag is set 3 ``clk`` edges after its completion's
``ld{k}`` pulse, 4 for lanes 8 to 15 at 8 lanes.

Hardware
--------

The flags are four new registers in ``mce_combiner_status``
(``overflow_flag``, named ``stat_word[4]_reg`` to ``stat_word[7]_reg`` after
synthesis), on the core clock and the combiner's scan chain. Their set logic
is the OR of the lanes' ``overflow`` outputs, gated by ``s1_valid`` and
decoded by ``s1_slice``. It adds no register in the pipeline and changes no
existing register.

The flow's synthesis of the partition at 8 lanes (``flow/scripts/synth.tcl``
with ``LEVEL=mce_combiner``, run by hand into ``build/h_eco2`` on the sources
of commit bbe1175, with and without ``eco/eco2/``) gave these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - cells, with the four banks
     - 34,056
     - 33,813
   * - flops
     - 9,246
     - 9,250
   * - cells that only the new flags' inputs need
     -
     - 44
   * - register-to-register setup slack at SS, no wires
     - 200.1 ps
     - 192.2 ps
   * - the same on paths into the new flags
     -
     - 227.0 ps

Every register of the base keeps its name, and the four new ones are the only
flops added. Resynthesis lets ABC map the adders afresh, so the 243 cells
fewer in the ECO netlist, and the worst slack, come from a different mapping
of unchanged logic. The ECO on the routed database copies only the new flags'
input cones, about 45 cells at 8 lanes against the 80 gates that the
requirements estimate. The slack figures come from OpenSTA on the netlists
with the quick script of the unit bench, without wires, and are estimates.
The new paths run from the sum loop's registers through the far-path carry
and the lane OR, and end about 35 ps ahead of the worst path before routing.
The wires from the lanes to the status registers must be timed again after
the ECO.

On commit 4a9fc10, with the 128-bit links, ``make eco-synth-eco2`` gave
33,455 cells and 9,139 flops, against 33,536 cells and 9,135 flops in the
base flow's synthesis of the same commit. ``scripts/eco_compare.py`` between
the two netlists found the four status bits 7:4 as the only changed
endpoints, and its plan copies 46 gates (21 NAND2, 7 INV, 6 NOR3, 5 NOR2,
5 AOI21, one AND2 and one AND3) and adds the four flops.

Verification
------------

The combiner's unit testbench checks the status word at every edge. Each
completion that enters a buffer queues which of its halves overflow,
computed with the bench's reference add, and the flag is due at the edge at
which the bench sees that half's sum registered. It runs at 8 and 16 lanes
with three seeds, with these phases added:

.. list-table::
   :header-rows: 1

   * - Phase
     - Checks
   * - overflow in each lane
     - each of the 16 lanes of each slice alone, positive and negative, the
       flag of that slice only, then its clear
   * - infinity and NaN, no overflow
     - infinities from an operand, infinities of one sign, sums that round to
       0x7F7F, subnormal operands, NaN inputs and opposite infinities, and
       single-member loads: no overflow flag, every invalid flag
   * - overflow boundary, partials
     - the tie above 0x7F7F on both signs, an overflow in a partial that the
       last add turns into a NaN, and one that stays infinite
   * - overflow set and clear
     - a clear held on slice 1 across the edge that sets its flag: the flag
       reads 1 for exactly one cycle
   * - reset in mid-traffic
     - every flag set before a core reset, 0 after it, and an overflow on
       slice 2 whose first completion comes at the first edge after the reset

The random phases with special values and random clears, which existed
before, now check the flags at every edge too.

The top-level testbench reads every flag through ``CMB_STATUS`` and so
through the status handshake. Its scoreboard adds the members' data in
acceptance order and takes each add whose finite operands give an infinity as
an overflow event of the request's slice, between the completion's
acceptance and the request's requester completion. Every ``CMB_STATUS`` read
in every run is checked against these events in the same way as the invalid
flags, and the runs with special lanes (``backpressure`` and ``errors``)
overflow at random. The ``errors`` run ends with these steps, which
``+test=overflow`` runs alone. The sign-off allows twelve runs, so they take
no run of their own.

.. list-table::
   :header-rows: 1

   * - Step
     - Checks
   * - lane positions
     - 16 rounds in which every slice overflows in one lane, together every
       lane of every slice, then one slice at a time, each read and cleared
   * - no overflow
     - infinities from an operand, sums that round to 0x7F7F, subnormal
       operands, NaN results and single-member loads on every slice, with
       every invalid flag and no overflow flag
   * - partial sums
     - a lane that overflows at the first add in any member order, one that
       becomes a NaN, and one whose flag follows the order taken
   * - rounding boundary
     - the tie above 0x7F7F on both signs and a sum just above it overflow on
       three slices, and a sum just below it on the fourth does not
   * - clears around the set
     - 12 overflows with a ``CMB_CLEAR`` written at random around them, where
       either outcome is allowed until the clear has taken effect
   * - core reset
     - flags set, then ``rst_n`` in mid-traffic with loads of special values.
       ``CMB_STATUS`` reads 0 in the reset and in an access in the first
       ``pclk`` cycle after ``rst_n`` rises, beside a request and a member
       completion in that cycle, and the flags are set again by new overflows
   * - APB reset
     - flags set, then ``presetn`` in mid-traffic. An access in the first cycle
       after it, beside a request and a completion, reads 0 or the flags, and
       the flags read set again after the sampling time

A set and a clear at the same edge cannot be placed from APB, so the top-level
testbench leaves that case to the combiner's own benches.

The combiner's port-level bench, which its sign-off runs use (Combiner,
Sign-off testbench), sees only the ports. Its reference marks the halves of
each completion in which an add overflowed, and it follows the pick from the
credits, so the flag of lanes 0 to 7 is due at the edge of the completion's
credit and that of lanes 8 to 15 one edge later. Every ``stat_word`` sample
of its seven runs is checked against these flags. The ECO's design file is
written from the frozen ``designs/mce_combiner.json``, so the steps below go
into the existing runs and the design file keeps its seven runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow steps
   * - ``status``
     - every lane of every slice in 16 rounds, each slice alone at both
       sides of the half boundary, infinities and NaNs that are no
       overflow, the rounding boundary, partial sums in both orders, a clear
       held across the set from either half, and the flags in test mode
   * - ``reset``
     - every flag set before each core reset, and an overflow whose first
       completion is taken at the first edge after it
   * - ``mix``, ``reduce``, ``workload``, ``overrun``
     - random overflows from lanes near the largest value, with random
       clears in ``mix``

The results of the runs are in the verification chapter of the ECO revision.

What changes in the other chapters
----------------------------------

In the ECO revision these statements replace those of the base:

* Interface, Combiner status and the late changes, and the register table of
  Table access: bits 7:4 of the status word are the overflow flags, not
  reserved. ``CMB_CLEAR`` bit k clears them with the other flags of slice k,
  as before.
* Combiner, Ports and Status word: ``stat_word`` bits 7:4 are the overflow
  flags, and only bits 31:12 are tied to 0.
* Combiner, Lane adder: the adder's ``overflow`` output sets the flags.
* Reference model: ``Slice`` keeps its flags of the combiner status word, and
  ``combiner_status_word`` gives the word of the four slices.
* Combiner, Unit testbench and Sign-off testbench: both benches check the
  overflow flags, with the phases and steps above.
* Verification: ``CMB_STATUS`` reads are checked for the overflow flags too,
  and the ``errors`` run ends with the overflow steps above.
