Top level
=========

``mce_top`` holds the four slices and the combiner, and its own logic in
between: the reset synchronizers, the APB register block in ``pclk``, the
table controller in ``clk``, the handshakes that carry table commands and the
combiner status word between the two clocks, one register stage on every
link between two partitions, and a skid stage on the requester completions of
the east column, whose wires cross the die. The top's own logic is small
(about 7,000 cells, 2,400 of them flops, in the flow's synthesis), and most of
it is the link and skid stages.

.. list-table:: Modules of the top
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``mce_top``
     - both
     - partitions, reset synchronizers, wiring, scan ports
   * - ``mce_top_apb``
     - ``pclk``
     - APB slave and registers, the ``pclk`` ends of the three handshakes
   * - ``mce_top_table``
     - ``clk``
     - table controller: ``clk`` end of the command handshake, serializer,
       table bus stages
   * - ``mce_top_status``
     - ``clk``
     - ``clk`` ends of the status sample and clear handshakes, the
       ``stat_clear`` register
   * - ``mce_top_handshake_reset``
     - ``clk``
     - reset of the ``clk`` ends of the handshakes
   * - ``mce_top_link``
     - ``clk``
     - register stage of one slice's combiner link, both directions
   * - ``mce_top_result``
     - ``clk``
     - register stage of the result bus, with one valid for each slice
   * - ``mce_top_skid``
     - ``clk``
     - skid stage of the requester completions of slices 1 and 3

Every flop is clocked by ``clk`` or ``pclk``, and all resets are synchronous
except in the first stage of each reset synchronizer. No top input reaches a
top output without passing a flop. The request, replica and completion
ports connect straight to the slices, which register them, and so do the
requester completion ports of slices 0 and 2. Those of slices 1 and 3 pass
``u_rsp_stage1`` and ``u_rsp_stage3``. ``apb_prdata`` and ``apb_pslverr`` are
flops, and ``apb_pready`` is the AND of two flops. Header bits that the
interface fixes are driven by constants at the ports (Constant bits, below).

Resets
------

Each reset is synchronized into both clocks with ``mce_reset_sync``, which
asserts at once and releases after two edges.

.. list-table:: Reset synchronizers
   :header-rows: 1

   * - Instance
     - Input
     - Clock
     - Drives
   * - ``u_core_reset_sync``
     - ``rst_n``
     - ``clk``
     - ``rst_n`` of the five partitions, and ``u_core_reset_retime``
   * - ``u_core_reset_retime``
     - synchronized ``rst_n``
     - ``clk``
     - the top's own ``clk`` registers
   * - ``u_apb_reset_sync``
     - ``presetn``
     - ``pclk``
     - the APB block
   * - ``u_pready_reset_sync``
     - ``presetn``
     - ``pclk``
     - ``apb_pready``
   * - ``u_core_reset_to_apb``
     - ``rst_n``
     - ``pclk``
     - ``core_reset`` in ``TBL_STATUS``, the ``pclk`` handshake ends
   * - ``u_apb_reset_to_core``
     - ``presetn``
     - ``clk``
     - the ``clk`` handshake ends

The partitions retime the core reset once inside, so the top retimes it once
too (``mce_reset_retime``), and the top's ``clk`` registers enter and leave
reset on the same edges as the slices and the combiner: at most 3 edges after
``rst_n`` falls, and 3 to 4 edges after it rises. ``test_mode`` bypasses the
synchronizers and the retime register, except ``u_pready_reset_sync``, which
has its bypass tied off so that no path in test mode runs from ``presetn`` to
``apb_pready``. In function it is a copy of ``u_apb_reset_sync``, and
synthesis may merge the two.

APB block
---------

The registers are those of the interface chapter. Each access takes two
``pclk`` cycles. The block registers the read data and the error in every
cycle without a transfer, so ``apb_prdata`` and ``apb_pslverr`` hold the
answer decided in the setup phase, and a write takes effect at the edge that
ends the access phase, unless it was refused.

``apb_pready`` falls one edge after ``presetn`` falls, which is the edge at which the block's reset synchronizer asserts, and
rises one cycle after the block has left reset. No transfer therefore
completes on an edge at which the block is being reset. An access whose setup
phase lies in the first cycle after the reset takes the usual two cycles, and
one whose setup phase lies in the reset waits with ``apb_pready`` low and
completes with the block's reset values. A write held through the reset
completes at the first edge with ``apb_pready`` high and takes effect, except
a write to ``TBL_CMD``, which is refused there because ``busy`` reads 1. A
write that completes at the first ``pclk`` edge after ``presetn`` falls, where
``apb_pready`` is still high, is cleared with the registers at the next edge;
a ``TBL_CMD`` or ``CMB_CLEAR`` of that edge then goes as the rows "command
not yet taken" and "clear in flight" of APB reset alone say.

A ``TBL_CMD`` write copies the slice, target and index of ``TBL_ADDR`` and
both halves of the write data into a command register, which the table
controller reads. ``TBL_ADDR`` and ``TBL_WDATA_*`` may be written again while
``busy`` is set, and the command in flight is not affected. ``TBL_RDATA_*``
change only when a read command completes.

``CMB_CLEAR`` writes that arrive while an earlier clear is still crossing are
merged, with their slice bits ORed, and cross together as soon as the earlier
one has been acknowledged.

Clock crossings
---------------

Every crossing goes through ``mce_sync`` (two flops). Events cross as
toggles, so each event is one change of a level, and the two levels
``core_ready`` and ``apb_end_in_reset`` cross as they are. Data that a toggle
qualifies is held in a register of its source domain from the toggle's change
until the other side has acknowledged it.

.. list-table:: Signals between ``pclk`` and ``clk``
   :header-rows: 1

   * - Signal
     - From
     - Kind
     - Meaning
   * - ``cmd_toggle``
     - ``pclk``
     - synchronized
     - a new table command
   * - ``cmd_write``, ``cmd_slice``, ``cmd_target``, ``cmd_index``,
       ``cmd_data``
     - ``pclk``
     - qualified by ``cmd_toggle``
     - the command register
   * - ``cmd_ack_toggle``
     - ``clk``
     - synchronized
     - the command has completed
   * - ``answer_data``
     - ``clk``
     - qualified by ``cmd_ack_toggle``
     - the four answer beats of the last command
   * - ``core_ready``
     - ``clk``
     - synchronized level
     - the ``clk`` end is out of reset and has no abandoned command
   * - ``stat_toggle``
     - ``clk``
     - synchronized
     - a new status sample
   * - ``stat_hold``
     - ``clk``
     - qualified by ``stat_toggle``
     - the sampled ``stat_word``
   * - ``stat_ack``
     - ``pclk``
     - synchronized
     - the sample has been taken
   * - ``clear_toggle``
     - ``pclk``
     - synchronized
     - a clear request
   * - ``clear_slices``
     - ``pclk``
     - qualified by ``clear_toggle``
     - the slices to clear
   * - ``clear_ack``
     - ``clk``
     - synchronized
     - the clear has been sent to the combiner
   * - ``apb_end_in_reset``
     - ``pclk``
     - synchronized level
     - the ``pclk`` ends are in reset

Table command
~~~~~~~~~~~~~

A ``TBL_CMD`` write flips ``cmd_toggle`` and sets ``busy``. Two or three
``clk`` edges later the table controller sees the change, copies the command
register and sends the command. When the fourth answer beat has arrived it
flips ``cmd_ack_toggle``, and the answer stays in its register until the next
command. The APB block sees the change on its third ``pclk`` edge at the
latest, copies the answer into ``TBL_RDATA_*`` for a read and clears ``busy``
on that same edge. ``busy`` reads as the OR of the open command
(``cmd_toggle`` differs from the last acknowledge seen), the ``pclk`` ends'
reset and a low ``core_ready``.

Combiner status
~~~~~~~~~~~~~~~

The ``clk`` side captures ``stat_word`` into ``stat_hold`` and flips
``stat_toggle`` whenever the last sample has been acknowledged, so samples
follow each other as fast as the round trip allows. The APB side copies
``stat_hold`` into ``CMB_STATUS`` when it sees the toggle change and returns
the toggle as ``stat_ack``. A flag set in ``stat_word`` reads in
``CMB_STATUS`` at most 6 ``pclk`` cycles and 3 ``clk`` cycles later: one
round trip for the sample that just missed it, and one crossing for the next.

Clear
~~~~~

A ``CMB_CLEAR`` write with no clear in flight flips ``clear_toggle`` at once.
The ``clk`` side sees it on its second edge, and on the third it sets
``stat_clear`` to ``clear_slices`` for one cycle and flips ``clear_ack``, so
the combiner clears the flags on the fourth ``clk`` edge after the write.
A write that meets a clear in flight waits for its acknowledge, at most
3 ``pclk`` cycles and 3 ``clk`` cycles, so every clear reaches the combiner
within 3 ``pclk`` cycles and 7 ``clk`` cycles of its write. ``CMB_STATUS``
then shows the cleared flags within the sampling time above.

Handshake resets
~~~~~~~~~~~~~~~~

The ends of the handshakes are reset whenever either domain is in reset, so a
reset of one side can neither replay an old toggle nor lose a new one. The
``pclk`` ends are reset by the APB reset or the core reset as seen in
``pclk``, and stay in reset for one cycle more (``apb_end_in_reset``).
By then their synchronizers hold only samples taken after the ``clk`` ends
were reset, so no value from before the reset can reach ``busy``,
``TBL_RDATA_*`` or ``CMB_STATUS``.

The ``clk`` ends are reset by the core reset or the APB reset as seen in
``clk``, and after either one they stay in reset until they have seen
``apb_end_in_reset`` high. Without this, a core reset shorter than a
``pclk`` period would release the ``clk`` ends before the ``pclk`` ends had
seen it, and the ``clk`` side would take the old command toggle as new.
Because ``pclk`` is at least four times slower than ``clk`` (interface
chapter, Top-level ports), the ``pclk`` ends always leave reset after the
``clk`` ends' own resets have ended, so the wait always ends. ``pclk``
must run for the table controller and the status sampling to come out of a
core reset. The slices and the combiner do not depend on it.

The table controller's sequencer is reset by the core reset alone, never by
the APB reset, so it always finishes a command that it has started on the
table bus. A handshake reset clears ``core_ready``, which stays low until the
sequencer is idle again. While it is low the sequencer does not flip
``cmd_ack_toggle`` for the command it finishes, so that answer is discarded,
and the APB side reads ``busy``.

Table controller
----------------

The controller sends a command to the slice named in ``cmd_slice`` as a burst
of 16-bit beats: the command beat ``{write, target, 4'b0, index}`` and, for a
write, four data beats, bits 15:0 first. Data beats leave from the low end of
one 64-bit register, and the four answer beats enter it at the top, so after
the fourth answer beat it holds the read word.

Both directions of the table bus have one register stage at the top.
``tbl_valid`` has one flop for each slice. ``tbl_beat`` is one register shared
by the four slices, loaded only while a command is sent. In the other
direction, ``tbl_done`` and ``tbl_beat_out`` of the addressed slice are
selected into one stage register, and answers of the other slices are
ignored. The controller counts four answer beats and sends nothing before the
fourth has arrived.

.. list-table:: Command timing, in edges
   :header-rows: 1

   * - Edge
     - Read
     - Write
   * - c1, c2
     - ``cmd_toggle`` synchronized (the first edge is less than one cycle
       after the ``TBL_CMD`` write)
     - same
   * - c3
     - command taken
     - command taken
   * - c4
     - command beat in the top stage
     - command beat in the top stage
   * - c5 to c8
     - (slice has the command beat at c5)
     - data beats in the top stage
   * - c9
     -
     - slice has the last data beat
   * - a
     - slice raises ``tbl_done``
     - slice raises ``tbl_done``
   * - a+1 to a+4
     - answer beats in the top stage
     - answer beats in the top stage
   * - a+5
     - ``cmd_ack_toggle`` flips
     - ``cmd_ack_toggle`` flips

If a slice raises ``tbl_done`` L cycles after the edge that registers the last
beat of the command, ``cmd_ack_toggle`` flips at most 10 + L ``clk`` cycles
after the ``TBL_CMD`` write for a read and 14 + L cycles for a write, and
``busy`` clears at most 3 ``pclk`` cycles after that. The interface promises
64 ``clk`` cycles and 8 ``pclk`` cycles, so a slice must raise ``tbl_done``
within 50 cycles of the last beat of a write, whatever its request traffic.
The unit bench's slice stub answers with L = 1 and any extra delay that the
test sets.

Reset of one domain alone
-------------------------

This is what software sees over APB. The figures were measured in the unit
bench described below.

APB reset alone
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Behaviour
   * - ``apb_pready``
     - low from the first ``pclk`` edge after ``presetn`` falls until one
       cycle after the block has left reset, which is two edges after
       ``presetn`` rises
   * - registers
     - ``TBL_ADDR``, ``TBL_WDATA_*``, ``TBL_RDATA_*``, ``abandoned`` and
       ``CMB_STATUS`` read 0, ``ID`` its value
   * - command on the table bus
     - finished by the table controller: a write takes effect in the slice, a
       read's answer is discarded, and ``TBL_RDATA_*`` stay 0
   * - command not yet taken
     - a ``TBL_CMD`` write followed within 3 ``clk`` cycles by the fall of
       ``presetn`` may be dropped and never reach a slice; one followed later
       is finished
   * - ``busy``
     - reads 1 after the reset until the table controller has received the
       last answer beat of any command it was running, and until the ``clk``
       side has confirmed that it is ready. With no command running, ``busy``
       clears one or two ``pclk`` cycles after the block leaves reset, so the
       first access after the reset reads it as 1.
   * - ``abandoned``, ``core_reset``
     - read 0
   * - ``CMB_STATUS``
     - 0 until the first new sample, within 3 ``pclk`` cycles of the block
       leaving reset
   * - clear in flight
     - reaches the combiner if the ``clk`` side had seen it before the reset,
       else it is dropped; merged clears that were waiting are dropped

Core reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Behaviour
   * - APB accesses
     - continue normally
   * - ``core_reset``
     - reads 1 in accesses whose setup phase ends on or after the second
       ``pclk`` edge after ``rst_n`` falls, up to and including accesses
       whose setup phase ends on the second ``pclk`` edge after ``rst_n``
       rises
   * - ``busy``
     - reads 1 whenever ``core_reset`` reads 1, and for one or two ``pclk``
       cycles after it has cleared
   * - ``TBL_CMD`` during the reset
     - refused with ``apb_pslverr``, because ``busy`` is set, and nothing
       changes
   * - command in flight
     - abandoned if it was open at the second ``pclk`` edge after ``rst_n``
       falls, or was written on that edge; a ``TBL_CMD`` written later is
       refused, because ``busy`` reads 1. ``abandoned`` reads 0 during the
       reset and 1 from the first read in which ``busy`` reads 0.
       ``TBL_RDATA_*`` keep their value. A write may or may not have reached
       the slice's SRAM, also when the slice had already answered.
   * - ``CMB_STATUS``
     - reads 0 in accesses whose setup phase ends on or after the third
       ``pclk`` edge after ``rst_n`` falls, until the first sample after the
       reset, and from that sample on the combiner's flags, which the reset
       cleared. An access set up on the second edge still reads the last
       sample from before the reset
   * - ``CMB_CLEAR`` during the reset
     - taken without error and dropped; the reset has cleared the flags
       anyway

A core reset shorter than a ``pclk`` cycle is still seen in ``pclk``,
because the first stage of ``u_core_reset_to_apb`` is cleared asynchronously,
and it abandons an open command like a long one.

Link register stages
--------------------

Every link between a slice and the combiner has one register stage at the top
in each direction, placed in the open area below the middle channel, under
the combiner's pins of that link. Valids and credits have a
synchronous reset. Payload registers have none and load only with a valid,
through ``mce_clock_gate`` with ``test_enable = scan_en | test_mode``.

The combiner adds eight lanes a cycle, so a load completion crosses from a
slice to the combiner, and a result back, in two beats of 128 bits on
consecutive cycles (interface chapter, Partition ports). The lower beat has
``cmb_upper`` or ``res_upper`` low and the upper beat has it high. The stages
do not look at the beats. Each beat is passed one cycle later, unchanged and
with its upper bit, so the two beats of a completion stay on consecutive
cycles and the upper beat still follows its lower beat. The upper bit is part
of the payload. It has no reset, because the result stage's copies in the two
rows would then be equal registers on the same clock, and synthesis merged
them into one register that drove the result pins of both rows. Like the rest
of the payload, ``ld{k}_upper`` and ``res_upper`` at the partitions are
unknown after a reset until the first beat, and they mean something only
with their valid.

The link width comes from ``LANES`` in ``mce_top``: ``LINK_BEATS`` is
16 / ``LANES`` and the data is 256 / ``LINK_BEATS`` bits wide. The engine is
built with 8 lanes, two beats and 128 bits. A 16-lane engine sets ``LANES``
to 16, which gives 256-bit links with one beat and the upper bits low. The
slices and the combiner are hardened with their own parameter defaults, and
the top's netlist drops the parameters of their instances, so ``LANES`` of
the combiner and ``LINK_BEATS`` of the slice must default to the values that
the top passes.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Instance
     - Flops
     - Payload clock gate
   * - ``cmb_*`` of slice k
     - ``ld{k}_*`` of the combiner
     - ``u_link{k}``
     - 1 valid, 137 payload (``cmb_status[1]`` is constant)
     - on ``cmb_valid``
   * - ``ld{k}_credit``
     - ``cmb_credit`` of slice k
     - ``u_link{k}``
     - 1
     -
   * - ``res_*`` of the combiner
     - ``res_*`` of slices 0 and 1, and of slices 2 and 3
     - ``u_result_north``, ``u_result_south``
     - each 2 valids, 136 payload shared by the two slices of its row
     - on ``res_valid``
   * - table controller
     - ``tbl_valid``, ``tbl_beat`` of slice k
     - ``u_table``
     - 4 valids, 16 shared
     - (enable)
   * - ``tbl_done``, ``tbl_beat_out`` of the addressed slice
     - table controller
     - ``u_table``
     - 17
     -
   * - status clear
     - ``stat_clear`` of the combiner
     - ``u_status``
     - 4
     -

The valid of slice k on the result bus is set only when ``res_slice`` is k.
``res_slice`` is the same on both beats of a result, so both beats reach the
same slice.
The result stage has one copy for each row of slices, each placed next to
its row's wires: with one register for all four slices, every result net had
pins in both rows and both columns, and the global router ran its branches
across the slices, where they leave no horizontal track.
Each stage adds one cycle to its link, so a combiner credit reaches its slice
one cycle after the combiner returns it, and each beat of a load completion
reaches the combiner one cycle after the slice sends it. ``slice_id`` of
``u_slice{k}`` is tied to k.

The stages' valids are reset with the top's other ``clk`` registers, on the
same edges as the partitions' own registers. A lower beat that a stage passes
in the last cycle before a core reset therefore reaches its receiver at the
edge that resets it, and no upper beat is owed after the reset. After the
reset the stages are empty, and a beat that a slice or the combiner sends in
its first cycle passes like any other. An APB reset does not touch the
stages.

Requester completion stages
---------------------------

``rsp1`` and ``rsp3`` run from the south edge of their east-column slice to
the west pins, about 330 um, across the combiner and the west slice of their
row. Each passes a skid stage (``mce_top_skid``, instances ``u_rsp_stage1``
and ``u_rsp_stage3``) placed in the west margin beside its pins.

The stage holds up to two completions, in an output register and a skid
register. ``ready`` towards the slice is a register: it is high when the skid
register is empty. A completion offered by the slice is taken into the output
register when that register is empty or is being emptied at the same edge, and
into the skid register otherwise. When the output register empties, the skid
register moves into it at the same edge. So the stage passes one completion a
cycle while ``rsp{k}_ready`` is high, and every completion leaves the port
one cycle later than it would without the stage. The slice's store path
takes 3 cycles from the last member completion to its requester completion, so
the east column's ports see 4, the interface's bound.

The stage carries ``rsp{k}_data`` and the 17 header bits that the interface
leaves free: ``cls[0]``, ``port``, ``tag`` and ``status``.

.. list-table:: Registers of each stage
   :header-rows: 1

   * - Register
     - Flops
     - Loads
   * - output register
     - 1 valid, 273 payload
     - through ``u_out_gate``, from the skid register or the slice, when the
       register is empty or being emptied and a completion is there to load
   * - skid register
     - 1 valid, 273 payload
     - through ``u_skid_gate``, when a completion is taken while the output
       register holds one that is not being taken
   * - ``ready`` towards the slice
     - 1
     -

The valid bits and ``ready`` are reset synchronously with the top's other
``clk`` registers. ``ready`` is low during the reset and rises at the first
edge after it. The payload registers have no reset and load through
``mce_clock_gate`` with ``test_enable = scan_en | test_mode``. A core reset
drops the completions in the stage together with the state of the slices.

The member completions of the west column and the ingress links have no
stage, although their wires are long too:

* A stage on ``req{k}`` breaks the first-replica bound. The slice accepts a
  request only if its first replica can leave within 5 cycles, and it closes
  ``req_ready`` for N - 1 cycles after a request to a group of N members. A
  skid stage with a registered ``ready`` takes the next request during those
  cycles and holds it, so that request's first replica leaves N + 4 cycles
  after the port accepted it (7 for a 3-member group). A plain register with
  the slice's next ``ready`` sent to the port would keep the bound, but puts
  the slice's 128-way group select and a 240 um wire on a port's 425 ps
  output budget.
* A stage on ``cpl{k}`` breaks the store bound. The slice closes
  ``cpl_ready`` while the combiner's credits are used up, which happens under
  load traffic with ``rsp{k}_ready`` high, and a skid stage holds a store's
  last completion through that time.

Their wires run in the margins, channels and open area instead, where the
placer can put repeaters, and the slice's port budgets count that wire
(Floorplan, Port budgets).

Constant bits
-------------

The interface fixes some header bits, and the top drives them from
constants at its ports, so no wire crosses the die for them:

* ``rsp{k}_hdr``: ``cls[1]`` is 1, ``group``, ``slice`` and ``addr`` are 0;
* ``rep{k}_hdr``: ``group`` and ``status`` are 0 and ``slice`` is k.

The slices' pins for these bits are left open. ``cmb_status[1]`` is 0 on
every link, because a refused request sends nothing to the combiner, so the
link stage has no register for it and the combiner's ``ld{k}_status[1]`` is
tied to 0. The engine ignores ``group`` and ``addr`` of a member completion
and ``status`` and ``slice`` of a request: those port bits are not wired to
the slices, whose pins for them are tied to 0.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chain
     - Contents
     - Clock
     - Flops
   * - 0 to 3
     - ``u_slice0`` to ``u_slice3``, through their own ``scan_in`` and
       ``scan_out``
     - ``clk``
     - stitched in the partition
   * - 4
     - ``u_combiner``
     - ``clk``
     - stitched in the partition
   * - 5
     - the top's ``clk`` registers: link, result and skid stages, table
       controller, status handshake, handshake reset, second stages of the
       ``clk`` reset synchronizers and the retime register
     - ``clk``
     - 2,102
   * - 6
     - the top's ``pclk`` registers: APB block and the second stages of the
       ``pclk`` reset synchronizers
     - ``pclk``
     - 310

The first stages of the reset synchronizers are on no chain. In the RTL ``scan_out[5]`` and ``scan_out[6]`` are tied to 0, and
the flow stitches the two chains. The flop counts come from the flow's
synthesis of the top (Size, below), which merges the two ``presetn``
synchronizers in ``pclk``.

Verification
------------

The unit bench in ``tests/unit/top`` runs the top with stubs in place of the
partitions (``make -C tests/unit/top``, Verilator with ``--timing``, both
clocks). The slice stub is a table bus endpoint with its own table words,
which answers after a delay set by the test, and checks the bus protocol: no
beat while it is busy, no gap in a write, zero reserved bits. It also echoes
the link ports and sends random combiner traffic. The combiner stub holds a
status word with per-slice clears and sends random credits and results. The
bench checks every link stage and the straight port connections in every
cycle, the skid stages against a model of their two places, the constant
header bits, and the scan ports.

The stubs take ``LINK_BEATS`` and ``LANES`` from the top and send load
completions and results in two beats (one in a 16-lane build), the upper
beat in the next cycle with the same entry, marks, status and slice and new
data. In every test the
bench checks that each beat, with its upper bit, leaves its stage one cycle
after it entered, and it checks the beats as the receiving stub takes them.
An upper beat must follow its lower beat in the next cycle with the same
entry, marks, status and slice, and never comes alone. A lower beat may lack
its upper beat only when the receiver is reset at that edge. The bench
counts the lower beats cut off by a core reset, the beats sent in the
sender's first cycle after a core reset, and the completions and results
taken during an APB reset, and ``core_reset`` and ``apb_reset`` fail if their
count is 0.

``pclk`` runs at 10.002 ns, so its phase drifts against ``clk`` (0.943 ns).

.. list-table:: Tests
   :header-rows: 1

   * - Test
     - What it checks
   * - ``registers``
     - every register, address bits 1:0 ignored, ``pslverr`` for unlisted
       addresses and writes to read-only registers, ``TBL_STATUS`` writes
   * - ``table``
     - write and read of every target of every slice, slice status flags and
       their clear, read-back of every word written, answer delays up to 40
       cycles
   * - ``busy``
     - ``TBL_CMD`` refused while busy, register writes during a command
   * - ``apb_reset``
     - APB reset at 48 points of a command (before it is taken, command beat,
       data beats, waiting and answer): defaults, ``busy`` never clear while
       the slice answers, write applied once, table bus aligned afterwards
   * - ``core_reset``
     - core reset at 64 points of a command, including resets that start in
       the ``TBL_CMD`` access, 16 of them long enough to read ``TBL_STATUS``
       and ``CMB_STATUS`` during the reset: ``busy``, ``core_reset``,
       ``abandoned`` and its clear, ``TBL_RDATA_*``, refused commands
   * - ``short_reset``
     - resets of 0.3 to 1.5 ns placed just before a ``pclk`` edge while the
       slice still answers: no stale ``busy`` or ``TBL_RDATA_*``
   * - ``first_cycle``
     - an access in the first cycle after an APB reset, an access that waits
       through the end of one, and ``TBL_CMD`` in the first cycle after
       ``core_reset`` clears
   * - ``status``
     - ``CMB_STATUS`` latency, ``CMB_CLEAR`` of every slice, merged clears,
       one-cycle ``stat_clear`` pulses

All eight tests pass with seeds 1 to 30 (240 runs, 38 s in all). In each
``core_reset`` run at least 139 beats were sent in the first cycle after a
core reset, and in each ``apb_reset`` run at least 1,165 completions and
results crossed during an APB reset. With ``LANES`` set to 16 in a copy of
the top, all eight tests pass with seeds 1 to 3 on 256-bit links of one beat.

Some faults were put into a copy of the RTL to see that the bench finds
them: an acknowledge of an abandoned answer, no wait for the ``pclk`` ends,
no extra reset cycle on the ``pclk`` ends, ``busy`` without ``core_ready``,
no abandon on a ``TBL_CMD`` in the reset's first cycle, a sequencer reset by
the handshake reset, a valid stage without reset, a wrong result decode, no
merging of clears, ``apb_pready`` without its own synchronizer,
``abandoned`` shown before or after ``busy`` clears, the upper bit dropped
in a link stage or a result stage, a link payload loaded on lower beats
only, results sent to the slices on lower beats only, and a link stage reset
by the partitions' reset instead of the top's retimed one. Each failed at
least one test. Sampling ``stat_word`` in
every cycle, without waiting for the acknowledge, is not found, because a
simulation has no metastability; the crossing check covers it.

.. list-table:: Figures from the bench, worst of the 240 runs
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
   * - ``TBL_CMD`` to ``busy`` clear, read, slice answer L = 1
     - 41.1 ns
     - 64 ``clk`` + 8 ``pclk`` (140.4 ns)
   * - the same, write
     - 44.6 ns
     - 140.4 ns
   * - flag set to ``CMB_STATUS``
     - 58.0 ns
     - 8 ``pclk`` + 8 ``clk`` (87.6 ns)
   * - ``CMB_CLEAR`` write to ``stat_clear`` pulse
     - 34.0 ns
     - 87.6 ns
   * - reset synchronizer release to ``busy`` clear, APB reset, no command
     - 20.1 ns
     -
   * - the same, core reset
     - 20.1 ns
     -

Size
----

The flow's synthesis of the top (``flow/scripts/synth.tcl`` with Yosys
``read_slang``, ASAP7 LVT at the slow corner through ``dfflibmap`` and
``abc``, the partitions as black boxes and no scan) gives 7,027 cells and
1,052 um2 for the top's own logic, of which 2,416 are flops and 10 are clock
gates. With 256-bit links it gave 8,556 cells, 1,302 um2 and 3,178 flops.
Each of the four link stages and two result stages has 127 flops fewer:
128 data bits less and the upper bit more. Without scan flops and the
buffering of the long links this is below the planned 10,000 cells.

The figures by module come from a synthesis with the same libraries and
mapping that keeps the module hierarchy. Nothing is optimized across module
boundaries there, so it gives 6,764 cells in all. Each module's figures
include its clock gates and synchronizers.

.. list-table:: Cells by module
   :header-rows: 1

   * - Module
     - Cells
     - Flops
   * - ``mce_top_link`` (each of four)
     - 281
     - 139
   * - ``mce_top_result`` (each of two)
     - 292
     - 140
   * - ``mce_top_skid`` (each of two)
     - 1,444
     - 549
   * - ``mce_top_apb``
     - 1,763
     - 308
   * - ``mce_top_table``
     - 687
     - 124
   * - ``mce_top_status``
     - 210
     - 42
   * - ``mce_top_handshake_reset``
     - 11
     - 3
