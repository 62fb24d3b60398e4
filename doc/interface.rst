Geislingen-MCE interface
========================

This document gives everything that can be seen at the ports and registers of
``mce_top``, and at the ports of the two hardened partitions, ``mce_slice`` and
``mce_combiner``. A testbench can be written from it alone. Cycle numbers count
rising edges of ``clk``. A transfer on a valid/ready link happens at a rising
edge with valid and ready both high, and edge 0 of an operation is the edge at
which its first transfer happens.

Links
-----

Every 330-bit link has ``*_valid``, ``*_ready``, ``*_hdr[73:0]`` and
``*_data[255:0]``. A sender must hold valid, header and data stable until the
transfer, and the engine does the same on every link that it drives. Ready may
rise and fall at any time.

.. list-table:: Header fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 73:72
     - ``cls``
     - 0 load request, 1 store request with data, 2 load completion with data,
       3 store completion
   * - 71:66
     - ``port``
     - requester port on requests and requester completions; member port on
       replicas and member completions
   * - 65:58
     - ``tag``
     - requester tag on requests and requester completions;
       ``{entry[4:0], slot[2:0]}`` on replicas and member completions
   * - 57:51
     - ``group``
     - multicast group on requests; zero on everything the engine sends
   * - 50:49
     - ``status``
     - completions only: 0 OK, 1 member error, 2 refused, 3 reserved
   * - 48:47
     - ``slice``
     - on replicas the issuing slice, which members echo in their completions;
       zero on requester completions
   * - 46:0
     - ``addr``
     - byte address bits 51:5; every access is one 32-byte line

The engine ignores ``status`` and ``slice`` on requests, and ``group`` and
``addr`` on member completions.

Top-level ports
---------------

For k = 0 to 3. Directions are as seen from the engine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 0.943 ns; ``pclk`` must be at least four times slower
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - west
     - APB clock, 10 ns, asynchronous to ``clk`` and at least four times
       slower
   * - ``presetn``
     - in
     - 1
     - west
     - APB reset, active low, asynchronous assertion
   * - ``req{k}_valid``, ``req{k}_hdr``, ``req{k}_data``
     - in
     - 1, 74, 256
     - south
     - multicast requests of slice k
   * - ``req{k}_ready``
     - out
     - 1
     - south
     -
   * - ``rep{k}_valid``, ``rep{k}_hdr``, ``rep{k}_data``
     - out
     - 1, 74, 256
     - north
     - replicas of slice k to member ports
   * - ``rep{k}_ready``
     - in
     - 1
     - north
     -
   * - ``cpl{k}_valid``, ``cpl{k}_hdr``, ``cpl{k}_data``
     - in
     - 1, 74, 256
     - east
     - member completions steered by their ``slice`` field to slice k
   * - ``cpl{k}_ready``
     - out
     - 1
     - east
     -
   * - ``rsp{k}_valid``, ``rsp{k}_hdr``, ``rsp{k}_data``
     - out
     - 1, 74, 256
     - west
     - requester completions of slice k
   * - ``rsp{k}_ready``
     - in
     - 1
     - west
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - west
     - APB3 slave, ``pclk`` domain
   * - ``apb_paddr``
     - in
     - 12
     - west
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - west
     -
   * - ``apb_prdata``
     - out
     - 32
     - west
     -
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - west
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - held low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 7
     - south
     - scan chains: 0 to 3 the slices, 4 the combiner, 5 the top's ``clk``
       registers, 6 the top's ``pclk`` registers

Requests and replicas
---------------------

Slice k owns ``req{k}``, ``rep{k}``, ``cpl{k}`` and ``rsp{k}``, and its
``slice`` number is k. Each slice holds its own copy of the group table and
offset banks, programmed separately.

A request names a group. The slice refuses it, with no replica, when the
group's member count is 0 or above 8, when the class is a load (0) and the
group's ``op`` bit 1 is clear, when the class is a store (1) and ``op`` bit 0
is clear, or when the class is 2 or 3. A refused request still takes a
tracking entry until its requester completion leaves.

An accepted request to a group with count N sends N replicas on ``rep{k}``,
slot 0 first and slot N-1 last, on consecutive cycles while ``rep{k}_ready``
is high. Replica s of a request is the request with these fields replaced:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``port``
     - member port of slot s, group table bits 6s+5:6s
   * - ``tag``
     - ``{entry, s}``, where entry is the tracking entry, 0 to 31
   * - ``group``
     - 0
   * - ``status``
     - 0
   * - ``slice``
     - k
   * - ``addr``
     - (request ``addr`` + offset(s) * 8) mod 2^47, so the byte address moves
       by offset(s) * 256 modulo 2^52
   * - ``data``
     - the request's data, unchanged (also for loads)

``cls`` is copied. Bit 33 of an offset entry is reserved and does not take
part in the sum.

Replicas leave in request order on each slice. Every request's first replica is
offered on ``rep{k}`` at most 5 cycles after the request was accepted on
``req{k}``: a request accepted at edge 0 has its first replica transferred at
edge 5 or earlier when ``rep{k}_ready`` stays high from edge 0. The slice
holds ``req{k}_ready`` low for as long as needed to keep this bound, so a
request that follows a group of N members is accepted N or more cycles after
it. Stores to single-member groups are accepted at one a cycle. A load
holds its tracking entry until its result has left the slice, and the
combiner takes one load completion every two cycles for all four slices
together, so a steady stream of single-member loads is accepted at one every
two cycles on a slice alone, and more slowly when other slices load too.
With ``rep{k}_ready`` low the bound does not apply, and the slice accepts no
request that could not keep it once ready returns.

Member completions
------------------

A member completion on ``cpl{k}`` is matched to a tracking entry by
``tag[7:3]`` (entry) and ``tag[2:0]`` (slot). It is counted only when all of
these hold:

* ``slice`` equals k;
* the entry is live and was not refused;
* ``cls`` is 2 for an entry of a load request and 3 for a store request;
* the slot is below the group's count and has not been counted yet.

Otherwise it is dropped, and the stray flag of the slice status is set.
``cpl{k}_ready`` does not depend on the header, and a dropped completion is
taken like any other. A counted completion with a non-zero ``status`` makes
the merged status 1 (member error). Members may answer in any order, and two
completions for one entry may arrive on consecutive cycles.

Requester completions
---------------------

Each request gets exactly one requester completion on ``rsp{k}``:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``cls``
     - 2 for a load request (class 0 or 2), 3 for a store (class 1 or 3)
   * - ``port``, ``tag``
     - the request's
   * - ``group``, ``slice``
     - 0
   * - ``status``
     - 2 if refused; else 1 if any counted member completion had a non-zero
       status; else 0
   * - ``addr``
     - 0
   * - ``data``
     - loads: the BF16 sum of the members' data; stores and refusals: 0

A store's completion is transferred at most 4 cycles after its last member
completion was accepted, with ``rsp{k}_ready`` high from that acceptance on,
if the acceptance comes after the first edge that is three or more edges
after ``rsp{k}_ready`` was last low and at which no store completion is owed
(every store whose last member completion was accepted has had its
completion transferred). A store whose last member completion is accepted
earlier, while completions queued behind a stall of ``rsp{k}_ready`` still
drain, can take up to 5 cycles on slices 0 and 2, and up to 7 on slices 1
and 3, whose top register stage can hold two more completions ahead of it.
Requester completions of different requests
leave in any order. A load result or a refusal waits behind store completions
for at most 16 cycles while ``rsp{k}_ready`` stays high. So that it is never
held back for good when ``rsp{k}_ready`` falls now and then, the slice counts
every cycle, with ``rsp{k}_ready`` high or low, in which a load result or
refusal waits behind another requester completion in the slice; once it has
counted 10, it closes ``cpl{k}`` until that load result or refusal is next
to leave (in the slice's output register). The slice has 32 tracking
entries. An entry is freed, and leaves ``live``, one edge after its
requester completion leaves the slice: for slices 0 and 2 that is the
transfer on ``rsp{k}``, and for slices 1 and 3 it is the transfer into the
top's register stage, which holds up to two completions. So up to 34
requests of slices 1 and 3 can be open at their ports, and an entry number
can appear in a new replica's tag while the completion of its last request
still waits in the stage. Members see no difference, because every member
completion of that request has been counted.

Reduction
---------

The data of a load completion holds sixteen BF16 lanes, lane i in bits
16i+15:16i. For each entry the members' data is summed lane by lane in the
order in which the slice accepted the completions. The first completion's data
is taken unchanged, so a single-member load returns the member's data bit for
bit. Each further completion is added with these rules:

* round to nearest, ties to even;
* a subnormal input is taken as zero of its sign; a subnormal result is
  returned as zero of its sign;
* a NaN input, or the sum of two infinities of opposite sign, gives the
  canonical NaN 0x7FC0;
* a result beyond the largest finite value is infinity of its sign;
* an exact zero sum of two operands of opposite sign is +0, and -0 + -0 is -0.

Combiner status and the late changes
------------------------------------

The combiner keeps a 32-bit status word with one sticky flag per slice in each
group of four bits. Bit 4c+k belongs to slice k.

.. list-table::
   :header-rows: 1

   * - Bits
     - Flag
   * - 3:0
     - invalid: a result lane became the canonical NaN
   * - 7:4
     - reserved, read 0
   * - 11:8
     - overrun: a completion arrived for a full input buffer
   * - 31:12
     - reserved, read 0

A flag that is set and cleared in the same cycle stays set.

Group table and offset banks
----------------------------

.. list-table:: Group table entry (one per group, 128 groups)
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - ``members``: slot s port in bits 6s+5:6s
   * - 51:48
     - ``count``: 1 to 8; 0 or above 8 disables the group
   * - 53:52
     - ``op``: bit 0 stores allowed, bit 1 load reduction allowed
   * - 63:54
     - reserved, stored and read back

Offset bank b (0 to 3) at index ``{group, h}`` holds the offset of slot
4h + b, in 256-byte units, in bits 32:0. Bit 33 is reserved, stored and read
back. Bits 63:34 of a write are ignored and read as 0.

Table access
------------

Software reads and writes one table word at a time through the APB registers.

.. list-table:: APB registers (``pclk`` domain, 32 bits)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4D434501
   * - 0x004
     - ``TBL_ADDR``
     - RW
     - bits 1:0 slice, bits 6:4 target, bits 15:8 index; other bits read 0
   * - 0x008
     - ``TBL_WDATA_LO``
     - RW
     - write data bits 31:0
   * - 0x00C
     - ``TBL_WDATA_HI``
     - RW
     - write data bits 63:32
   * - 0x010
     - ``TBL_CMD``
     - WO
     - a write starts a command: bit 0 set for a table write, clear for a read
   * - 0x014
     - ``TBL_STATUS``
     - RO, W1C
     - bit 0 ``busy``; bit 1 ``abandoned`` (write 1 to clear); bit 2
       ``core_reset``, the core domain is in reset
   * - 0x018
     - ``TBL_RDATA_LO``
     - RO
     - read data bits 31:0 of the last read command
   * - 0x01C
     - ``TBL_RDATA_HI``
     - RO
     - read data bits 63:32
   * - 0x020
     - ``CMB_STATUS``
     - RO
     - the combiner status word
   * - 0x024
     - ``CMB_CLEAR``
     - WO
     - bit k set clears every flag of slice k in the combiner status word

Targets are 0 the group table (index 6:0 is the group), 1 to 4 offset bank 0
to 3 (index 7:0 is ``{group, h}``) and 5 the slice status (index ignored).
Targets 6 and 7 do nothing, read 0, and complete normally.

``apb_pready`` is low while the APB block is in reset, and high otherwise, so
every access takes the two APB cycles. ``apb_pslverr`` is set, and nothing
changes, for an address that is not listed, for a write to a read-only
register other than ``TBL_STATUS``, and for a write to ``TBL_CMD`` while
``busy`` is set. Reads of write-only registers return 0.

A command takes the slice, target and index from ``TBL_ADDR`` and the data from
``TBL_WDATA_*`` at the ``TBL_CMD`` write, and sets ``busy`` at once. ``busy``
clears when the command has completed in the slice and, for a read,
``TBL_RDATA_*`` holds the word. A command completes within 64 ``clk`` cycles
plus 8 ``pclk`` cycles, whatever the request traffic. Software must wait for
``busy`` to clear before it starts the next command.

A table write applies to every request that the slice accepts after the write
completes, and to none accepted before the ``TBL_CMD`` write. For a request
accepted in between the order is free, but the request sees either the whole
old entry or the whole new one, for the group table and for each offset bank
word alone. Each request reads its table words once, before its first replica,
so holding ``rep{k}_ready`` low never mixes old and new entries in one
request. The slice keeps a copy of each group's count in registers for admission, and
a write of the group table word changes the copy and the SRAM word for the
same request.

.. list-table:: Slice status word (target 5)
   :header-rows: 1

   * - Bits
     - Name
     - Description
   * - 0
     - ``stray``
     - a member completion was dropped
   * - 1
     - ``refused``
     - a request was refused
   * - 2
     - ``member_error``
     - a counted member completion had a non-zero status
   * - 15:3
     - reserved, read 0
     -
   * - 21:16
     - ``live``
     - tracking entries in use, 0 to 32
   * - 63:22
     - reserved, read 0
     -

A write to target 5 clears each sticky flag whose bit is set in the write
data. A flag set in the same cycle as its clear stays set.

Combiner status
---------------

``CMB_STATUS`` follows the combiner's status word: a flag set in the combiner
reads as set within 8 ``pclk`` cycles plus 8 ``clk`` cycles. A write to
``CMB_CLEAR`` clears the named slices' flags within the same time, and a flag
set after the clear has taken effect is kept.

Resets
------

``rst_n`` resets the core domain: the slices, the combiner and the top's
``clk`` registers. ``presetn`` resets the APB block. Each is asserted
asynchronously and released through a two-register synchronizer in its own
domain. The partitions retime the core reset once more, so a slice leaves
reset 3 to 4 ``clk`` cycles after ``rst_n`` rises. In ``test_mode`` the
synchronizers are bypassed. ``rst_n`` needs no minimum width: a pulse of
``rst_n`` that no ``clk`` edge samples still resets the core domain, for one
cycle at the synchronizer's output, with everything that this section says
of a reset. ``presetn`` must stay low for at least 3 ``pclk`` cycles.

The core logic enters reset at most 3 ``clk`` cycles after ``rst_n`` falls.
From then until it has left reset, every ``req{k}_ready`` and
``cpl{k}_ready`` is low and every ``rep{k}_valid`` and ``rsp{k}_valid`` is
low, so no transfer happens. A transfer in the cycles between the fall of
``rst_n`` and that point is taken normally and then lost with the rest of the
state, without any completion. A
request or completion offered in the first cycle after ``rst_n`` rises is
held by its sender and taken once the slice is ready.

A core reset clears the tracking tables, the combiner's partials and input
buffers, the credit counts and the copies of each group's count. Every group
then reads as disabled, and every request is refused until software writes
its group again. The table SRAMs keep their contents, and a read returns them.
A member completion that arrives after a core reset for a request sent before
it matches no live entry, because no replica leaves before software writes a
group again, and it is dropped and flagged. Software must not write a group
after a core reset until the longest completion time of the fabric has passed
since the reset, so that no old completion can meet a new entry of the same
number.

``presetn`` alone resets the APB registers to their defaults (0, and ``ID``).
A table command already sent to a slice is finished there: a write takes
effect, and the answer is discarded. ``busy`` reads 1 after the APB reset ends
until the core side is idle, so the next command never meets the old one on
the table bus.

``rst_n`` alone during a command: ``busy`` and ``core_reset`` read 1 in
accesses whose setup phase ends from the second ``pclk`` edge after ``rst_n``
falls up to and including the second ``pclk`` edge after it rises. A command
open at the second ``pclk`` edge after ``rst_n`` falls, or written on it, is
abandoned, and a ``TBL_CMD`` written later is refused because ``busy`` reads
1: when the core domain leaves reset, ``busy`` clears and ``abandoned`` is
set. An abandoned write may or may not have reached the slice's SRAM, and the
group's count copy is cleared in any case. ``CMB_STATUS`` reads 0 in accesses
whose setup phase ends on or after the third ``pclk`` edge after ``rst_n``
falls, until the first sample after the reset.

Partition ports
---------------

``mce_slice`` (instances ``u_slice0`` to ``u_slice3``) has the link ports of
its slice without the index (``req_*``, ``rep_*``, ``cpl_*``, ``rsp_*``) and
these. Every output is driven by a register, and every input goes straight to
one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cmb_valid``, ``cmb_upper``, ``cmb_entry``, ``cmb_first``,
       ``cmb_last``, ``cmb_status``, ``cmb_data``
     - out
     - 1, 1, 5, 1, 1, 2, 128
     - load completions for the combiner, two beats each; ``cmb_status`` of a
       last completion is the entry's merged status
   * - ``cmb_credit``
     - in
     - 1
     - one pulse returns one place of the slice's combiner input buffer
   * - ``res_valid``, ``res_upper``, ``res_entry``, ``res_status``,
       ``res_data``
     - in
     - 1, 1, 5, 2, 128
     - load results from the combiner, two beats each
   * - ``tbl_valid``, ``tbl_beat``
     - in
     - 1, 16
     - serial table bus from the table controller
   * - ``tbl_done``, ``tbl_beat_out``
     - out
     - 1, 16
     - table answers
   * - ``slice_id``
     - in
     - 2
     - tied to k at the top
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - in, out
     - 1
     - ``rst_n`` is the synchronized core reset

The combiner adds eight lanes a cycle, so the links between the slices and
the combiner carry eight lanes (128 bits) a cycle, and a load completion or
result crosses in two beats on consecutive cycles. The lower beat
(``cmb_upper`` or ``res_upper`` low) carries lanes 0 to 7, bits 127:0 of the
completion's data, and the upper beat lanes 8 to 15, bits 255:128. Entry,
marks, status and (on ``res``) slice are the same on both beats. A beat never
comes alone: an upper beat always follows its lower beat in the next cycle,
and a lower beat is never followed by another lower beat. The same links
carry at one completion every two cycles what the combiner can take, so the
reduce rates stay as they are.

``cmb_valid`` is high for the two beats of each load completion, which is sent
only while the slice holds a credit. A completion uses one credit. The slice
holds 8 credits after reset, one for each place of its input buffer in the
combiner. ``res_valid`` is high for the two beats of each result, and the
slice always has a place for it: the lower beat is written into the lower half
of that place and the upper beat into its upper half. Neither link has a
ready. The slice takes a ``cmb_credit`` pulse 4 or more edges, and the first
beat of a result 6 or more edges, after the first beat of the completion on
``cmb`` that it answers (for a result, the entry's last completion); the
engine's register stages and combiner return both later than that (slice
chapter, Combiner link and credits).

The partitions keep a build with sixteen lanes (``LANES`` of the combiner and
``LINK_BEATS`` of the slice, 1 for that build). It has 256-bit ``cmb_data``
and ``res_data``, one beat per completion with ``cmb_upper`` and
``res_upper`` low, and takes one completion a cycle. The engine is built with
eight lanes and two beats.

A table command is a burst on consecutive cycles with ``tbl_valid`` high:
beat 0 is the command, ``{write, target[2:0], 4'b0, index[7:0]}``, and a
write adds four beats of data, bits 15:0 first. The slice answers with
``tbl_done`` high for four consecutive cycles, carrying the read data on
``tbl_beat_out``, bits 15:0 first, or zeros for a write. The table
controller sends the next command only after the fourth answer beat. A write
has taken effect in the slice by its first answer beat.

``mce_combiner`` (instance ``u_combiner``) has, for k = 0 to 3,
``ld{k}_valid``, ``ld{k}_upper``, ``ld{k}_entry``, ``ld{k}_first``,
``ld{k}_last``, ``ld{k}_status``, ``ld{k}_data[127:0]`` in and
``ld{k}_credit`` out; ``res_valid``, ``res_upper``, ``res_slice[1:0]``,
``res_entry``, ``res_status``, ``res_data[127:0]`` out;
``stat_word[31:0]`` out and ``stat_clear[3:0]`` in; and ``clk``, ``rst_n``,
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``. It adds eight BF16
lanes a cycle, so it takes one load completion every two cycles, picked from
the four links in turn, and sums it in two halves.

The top puts one register stage on each link between a slice and the
combiner, in each direction: ``cmb_*`` to ``ld{k}_*``, ``ld{k}_credit`` to
``cmb_credit``, and ``res_*`` to every slice, with ``res_valid`` of slice k
set when ``res_slice`` is k. The stages pass both beats one cycle later each, so
the beats stay on consecutive cycles. They carry every field unchanged but for
bit 1 of ``cmb_status``, which is always 0 and reaches the combiner as 0. The table bus also has one register stage in each
direction. ``stat_clear`` bits are one-cycle pulses.
