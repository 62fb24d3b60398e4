Combiner
========

``mce_combiner`` sums the load data of all four slices. Each slice sends the
member completions of a load on its ``cmb`` link, which reaches the combiner
as ``ld{k}``, and the combiner keeps one partial sum of sixteen BF16 lanes
for every ``{slice, entry}``. On the last completion of an entry the sum goes
back on ``res``. The partition is built with eight lane adders
(``LANES`` = 8), so a completion passes in two halves on consecutive cycles,
and the combiner takes one completion every two cycles, also when every
completion belongs to one entry. The links carry eight lanes a cycle to
match, so a completion arrives on ``ld{k}`` and its result leaves on ``res``
as two beats, lanes 0 to 7 first. The sum of a tag can then be needed again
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
     - one slice's input buffer: eight places of two halves, beat register,
       pointers, credit register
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
   * - ``ld{k}_valid``, ``ld{k}_upper``, ``ld{k}_entry``, ``ld{k}_first``,
       ``ld{k}_last``, ``ld{k}_status``, ``ld{k}_data``
     - in
     - 1, 1, 5, 1, 1, 2, 128
     - completions of slice k, k = 0 to 3, a lower and an upper beat each
   * - ``ld{k}_credit``
     - out
     - 1
     - one pulse for every completion taken out of buffer k
   * - ``res_valid``, ``res_upper``, ``res_slice``, ``res_entry``,
       ``res_status``, ``res_data``
     - out
     - 1, 1, 2, 5, 2, 128
     - results, a lower and an upper beat each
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

The interface chapter (Partition ports) defines the beats. The widths in the
table are those of the 8-lane build. With 16 lanes ``ld{k}_data`` and
``res_data`` are 256 bits, every completion and result is one beat,
``ld{k}_upper`` is ignored and ``res_upper`` is tied low.

Every output comes from a register, and ``stat_word`` bits 31:12 and 7:4 are
tied to 0. The ``ld{k}`` inputs go straight into registers. Data, entry and
marks go into the place registers of the buffer, and ``ld{k}_valid`` and
``ld{k}_upper`` into its beat register.

Buffers and credits
-------------------

Each slice has a buffer of eight places (``mce_pkg::CREDITS``), one for each
credit that the slice holds after reset. A place holds a whole completion in
two registers, each behind its own clock gate: the entry, the marks and the
lower half of the data in one, the upper half in the other.

The free place at the write pointer loads the link at every edge, whether
``ld{k}_valid`` is high or not. The beat register keeps ``ld{k}_valid`` and
``ld{k}_upper`` of the same edge, and two more registers keep whether that
place was open or the buffer full. A lower beat that was written into an open
place starts a completion. In the next cycle the gate of that place's
upper half is open instead, the upper beat is written there, and the write
pointer moves on at the same edge. The gate enables therefore come from the
beat register, the pointers and the counts, never from an input port in the
same cycle. The price is that the free place at the write pointer (137 flops
at 8 lanes) is clocked in every idle cycle of its link.

The buffer relies on the framing of the interface chapter. A beat with
``ld{k}_upper`` high never starts a completion, and the beat that follows a
lower beat is written into the upper half whatever its ``ld{k}_upper``.

A completion can be picked at the edge after its lower beat, which is the
edge that writes its upper beat, because the upper half is read two edges
later. The pick takes places in the order they were written. The lower half
is read one edge after the pick, and the upper half one edge later, at the
edge that releases the place. ``ld{k}_credit`` is set by that edge, so it is
high in the cycle after the upper half was read, once for each completion.

With 16 lanes every beat is a whole completion, and the places have no upper
half. The place after the write pointer is
opened in the cycle after a beat, so a completion can arrive every cycle, and
the place is released one edge after the pick.

In the engine the credit loop is eight edges long at 8 lanes: the slice's
``cmb`` register, the top's stage, the lower beat into the place, the pick
(with the upper beat), the second half, the release, the top's stage back and
the slice's credit counter. A credit spent on a completion is back in the
slice eight cycles later, in which time a slice alone sends four completions
at one every two cycles. So eight credits keep one slice at the combiner's
rate, and would still do so with a loop of up to 16 edges. At 16 lanes the
loop is seven edges, and eight credits keep one slice sending a completion
every cycle. The unit testbench checks both, with a slice that never waits
for a credit.

A lower beat that arrives while all eight places are in use is dropped, its
upper beat is not written, and the slice's overrun flag is set one edge
later. A slice that follows its credits never sees this. A place released at
an edge takes a new lower beat from the next edge on.

Pick and pipeline
-----------------

Each cycle the pick takes the head of one buffer that holds an unpicked
completion, starting with the slice after the one served last. With 16 lanes
this is one completion a cycle whenever any buffer holds one. With 8 lanes
the cycle after a pick carries the second half of the picked completion, and
the pick waits, so it serves one completion every two cycles.

Edges are counted for one completion that meets an idle combiner, whose lower
beat (with 16 lanes its only beat) was written into its buffer at edge -1.

.. list-table::
   :header-rows: 1

   * - Edge
     - 8 lanes
     - 16 lanes
   * - -1
     - the lower beat is written into a place, with the entry and marks
     - the beat is written into a place
   * - 0
     - the upper beat is written into the place's upper half; pick; the
       tag ``{slice, entry, half}`` is compared with the three operations
       ahead; banks 0 and 1 are read at ``{slice, entry}`` (not for a first
       completion); the pick register (s0) is loaded with the first half
     - pick; the tag ``{slice, entry}`` is compared with the three
       operations ahead; the four banks are read (not for a first
       completion); s0 is loaded
   * - 1
     - the lower half is read into the data register; the partial register
       is loaded from the bank output or from a forward path; s0 takes the
       second half, and banks 2 and 3 are read
     - the place's data is read into the data register and the place is
       released (credit); the partial register is loaded
   * - 2
     - the sum register is loaded with the first half's sum; the upper half
       is read and the place is released (credit)
     - the sum register is loaded with partial plus data (the data itself
       for a first completion)
   * - 3
     - the first half's sum is written to banks 0 and 1 (not for a last
       completion); for a last completion it goes into the result register
       and the lower result beat is set; the sum register takes the second
       half
     - the banks are written with the sum (not for a last completion); for a
       last completion the result register is loaded and ``res_valid`` is
       set
   * - 4
     - the second half's sum is written to banks 2 and 3 (not for a last
       completion), or leaves as the upper result beat
     -

So a completion that meets an idle combiner puts its lower result beat on
``res`` four cycles after its lower beat arrived, and its upper result beat
five cycles after it. At 16 lanes the result leaves four cycles after the
beat. The SRAM read edge takes its address straight from the pick, and its
data is registered at the next edge, which leaves the 240 ps of the bank's
read path and the forward select to a whole cycle.

The banks are not read for a first completion and not written for a last
one. A last completion ends the entry, and the next use of the entry starts
with a first completion, which needs no partial.

Results
-------

A result leaves from the result register, which is as wide as the sum
register (128 bits at 8 lanes). The first half's sum of a last completion enters it at edge 3,
with ``res_valid`` set and ``res_upper`` low, and the second half's sum at
edge 4, with ``res_upper`` high. ``res_slice``, ``res_entry`` and
``res_status`` come from the pipeline registers of each half, which hold the
same values, so they are equal on both beats. The second half always follows
the first one edge behind, so the upper beat always comes in the cycle after
its lower beat. At 16 lanes the register holds all sixteen lanes, every
result is one beat, and ``res_upper`` is low.

Results leave in the order in which their last completions were picked. For
one slice that is the order in which the slice sent them.

Forward paths
-------------

A sum is written back at edge 3 of its operation, so the three operations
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
with ``res_valid``. The forwarded sum is always the one loaded at the edge
before, so at 8 lanes one register of a half serves both halves. A bank read and write of one word at the same edge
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
     - a lower beat on ``ld{k}`` found buffer k full

A NaN stays a NaN through every later addition, so the invalid flag is set
exactly when some addition of the result's reduction returned the canonical
NaN. A result made of one completion passes its data unchanged and never sets
the flag, even if a lane is a NaN. The invalid flag is set by the edge of the
upper result beat, and the overrun flag one edge after the dropped lower
beat. A flag set and cleared at the same edge stays set.

Lane count
----------

``LANES`` is 8 or 16, and 8 is the default from which the partition is
built. With 8, each completion passes as two halves on
consecutive cycles, lanes 0 to 7 first, through the same eight adders. The
first half reads and writes banks 0 and 1, the second banks 2 and 3, at the
same address. Forwarding compares ``{slice, entry, half}``, so a completion's
halves never forward to each other. The place is released, and the credit
returned, after the second half's data is read. The result leaves as two
beats, one for each half, and the invalid flag covers both halves. The
combiner then takes one completion every two cycles, which is also what the
128-bit links carry.

The lane count was planned at 16 and set to 8 after the RTL freeze, because
the design synthesized to twice its planned size. The flow's synthesis gave
43,905 cells for the combiner at 16 lanes against the 20,000 planned, and
gives 34,413 at 8. The requirements accept 8 to 16 lanes after trial
synthesis. At 8 the combiner takes one completion every two cycles, so
``reduce_rate_pct`` and ``slice_reduce_rate_pct`` of the top-level testbench
cannot exceed 50, and the specification's limits ask for at least 49. A
16-lane build needs the default of ``LANES`` set to 16, since the partition
is built from its default, ``LANES`` = 16 in the testbench package, and the
slices' ``LINK_BEATS`` at 1 (interface chapter, Partition ports). Its links
are 256 bits wide again, so the frozen pin file, which has the 128-bit ports
of the 8-lane build, does not fit it. The unit testbench runs both counts.

Reset
-----

The retimed core reset clears the buffer pointers and counts, the registers
that keep whether a place was open, the pipeline's valid bits, the
round-robin pointer (to slice 0, so the first pick after a reset starts
its search at slice 1), ``res_valid``, the credit registers and the status
flags. Data registers and the beat registers have no reset, because a beat
counts only with an open place, and the banks keep their contents, which no
first completion reads. The retime
adds one edge, so the first edge at which the combiner takes a lower beat is
the second one at which ``rst_n`` is seen high. Results and credits of the
edge that first sees ``rst_n`` low are still given; from the next edge on,
outputs stay low until the reset ends. A result whose lower beat leaves at
that edge therefore has no upper beat, and a completion whose lower beat
arrived at it is dropped.

Clock gating
------------

Each half of every place, the data and partial registers, the sum register
and the result register sit behind their own ``mce_clock_gate``, enabled only
when they load. The free place at the write pointer of each buffer loads in
every cycle (Buffers and credits). The gates open in scan with ``scan_en |
test_mode``. With 8 lanes that is 68 gates, and with 16 lanes 36, since the
places then have one half.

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
     - 33,616
     - 43,408
   * - flops
     - 9,135
     - 9,659
   * - clock gates
     - 68
     - 36
   * - setup slack, register to register, no wires
     - 153 ps
     - 114 ps
   * - the same with the forward select merged into one register
     -
     - 67 ps

The places of the input buffers hold 8,480 of the flops (4 slices, 8 places,
265 bits), and the data read of the 32 places is the largest block of logic
after the adders. Halving the lanes removes eight adders and 524 flops, but
not the buffers. With the 128-bit links the 8-lane build has 111 flops fewer
than with 256-bit links (the result register lost a half, and the beat
registers came in) and 446 cells fewer, and 31 more clock gates (32 for the
upper halves of the places, one fewer for the result register). Its worst
path now runs from a beat register through the pick into the forward
selection, while at 16 lanes it runs through a lane adder into the sum
register.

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
credits with the engine's loop (Buffers and credits). At 8 lanes every
completion is sent as a lower and an upper beat. Idle cycles carry random
data, marks and ``ld{k}_upper``, and at 16 lanes ``ld{k}_upper`` is random on
every beat. The bench sums every entry with the same reference in the order
sent, and checks at every edge each result beat bit for bit, the framing of
``res`` (an upper beat in exactly the cycle after each lower beat, with equal
slice, entry and status), the order of results within the slice, every
credit, the buffer occupancy and the status word.

The bench also follows the pick through the credits, since a credit comes
two edges after the pick of its completion (one edge at 16 lanes). Each
credit must come from the first slice after the one served last that held a
completion at that edge. No edge that can pick may pass while a completion
waits, and a picked last completion must put its lower result beat on
``res`` exactly 3 edges later. Only the first pick after a reset may go to
any waiting slice. The bench runs at ``LANES`` 16 and 8 with three seeds
each, in these phases:

.. list-table::
   :header-rows: 1

   * - Phase
     - Checks
   * - first edge after reset
     - a lower beat at the first edge after the retimed reset is taken, and
       its result beats leave 4 and 5 edges after it (one beat after 4 at 16
       lanes)
   * - special values
     - lanes drawn from zeros, subnormals, infinities, NaNs, the largest
       values and ties, on every slice
   * - tag distance 1 to 4
     - one slice, completions back to back over d entries in turn; the run
       fails unless the expected forward path is used
   * - idle gap 1 to 3
     - one tag with idle cycles after each completion's last beat; the run
       fails unless the expected forward path, or none, is used
   * - entry restarted at once
     - a first completion right behind the last one of the same entry
   * - four slices at full rate
     - completions taken per cycle over 1,000 cycles: at least 0.98 with 16
       lanes, 0.49 to 0.51 with 8
   * - one tag back to back
     - one slice, 1,000 completions of one entry, at least 0.98 a cycle with
       16 lanes, 0.49 to 0.51 with 8, and no cycle waiting for a credit
   * - each slice alone
     - each slice in turn, 400 completions over 32 entries, the same rates
       and no cycle waiting for a credit
   * - random mixes
     - random rates, entry pools and values, random status clears
   * - status word and clear
     - invalid flags per slice, clears, a clear at the edge that sets
   * - overrun
     - each slice in turn sends single-member completions without credit for
       about 100 cycles while the other slices keep the pick busy. Those
       that find the buffer full are dropped and set only that slice's flag,
       one edge after the lower beat. Those taken keep the buffer full while
       every place in turn holds the oldest completion, and must come back
       unchanged.
   * - reset in mid-traffic
     - no output during reset, traffic again after it; a result cut after
       its lower beat by the reset is no error

On the 8-lane default, ``make -C tests/unit/combiner`` checked 7,116,580
adder pairs without an error. With the 128-bit links and the pick check,
``make -C tests/unit/combiner sim`` passed ``tb_mce_combiner`` at both lane
counts with seeds 1 to 3. Every rate phase took 1.000 completions a cycle at
16 lanes and 0.500 at 8, without a cycle waiting for a credit where one slice
sent alone. Each run checked about 26,900 picks, and the overrun phase
dropped 35 or 36 of the 48 completions of each slice. A run takes under
0.5 s at 8 lanes and under 0.3 s at 16, after a Verilator build of 6 to 11
minutes.

Sign-off testbench
------------------

The combiner's own sign-off runs (bench, gate-level runs, coverage, mutants
and power) use a port-level bench, ``tb/mce_combiner_tb.sv`` with
``tb/mce_combiner_bench_pkg.sv``, named in ``designs/mce_combiner.json``. It
drives only the combiner's ports, with the default 8 lanes, and takes its
clock period from ``+period_ns``. Its reference adds in exact integers and
rounds to nearest even, from the rules in Reduction. Seven runs (workload,
reduce, mix twice, status, overrun, reset) check every result beat bit for
bit with its framing and its edge (three after the pick of its last
completion), the pick order through the credits, every credit, the buffer
occupancy and the status word at every edge, no output during reset, and a
lower beat taken at the first edge after each reset. Outputs count only
after the first reset has acted, so a netlist may start from any state.

The bench takes slice 0 as the one served last after a reset, as the reset
text above gives it. In its status run ``test_mode`` rises with
``scan_en`` low, and the reset bypass must clear the flags at the first
edge that sees ``rst_n`` low.

Inputs change 0.2 ns after the falling edge in both benches, so a place
register clocked at the falling edge instead of the rising one takes the
wrong beat. Behind the top's register stages, whose outputs hold for the
whole cycle, such a register would load the same beat. A bank read for a
first completion, or in an idle cycle, shows in no bench, because it is
never used. The partial register stays closed for a first completion, and
every other completion reads its own word for each half.
