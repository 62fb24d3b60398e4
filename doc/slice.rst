Expansion slice
===============

``mce_slice`` takes multicast requests on ``req``, sends one replica per
member on ``rep``, counts the members' completions on ``cpl`` and returns one
requester completion on ``rsp``. Load data goes to the combiner on ``cmb`` and
comes back summed on ``res``. Table commands arrive on the serial table bus.

The partition holds two units and a register stage on the core reset
(``mce_reset_retime``), whose output is the synchronous reset of every slice
register. ``mce_slice_request`` owns the request path: ingress, admission,
the five SRAMs, the table bus endpoint, the replica emitter and the egress
register. ``mce_slice_track`` owns the tracking table and everything on the
completion side. ``scan_out`` is tied low in the RTL, and the flow stitches
the chain.

.. list-table:: Request unit modules
   :header-rows: 1

   * - Module
     - Contents
   * - ``mce_slice_request``
     - ingress registers, pipeline registers of edges 1 and 2, SRAM address
       selection, refusal, the open register
   * - ``mce_slice_admit``
     - group count copies, replica horizon, ``req_ready``
   * - ``mce_slice_emitter``
     - four request slots, emission queue, replica build and translation
       adder
   * - ``mce_slice_egress``
     - egress register and its skid register
   * - ``mce_slice_table``
     - table bus endpoint
   * - ``mce_sram_group``, ``mce_sram_offset``
     - wrappers of ``fakeram7_128x64`` and ``fakeram7_256x34``

Between the units
-----------------

Each unit drives these signals from a register, except ``alloc_take``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``alloc_avail``
     - track
     - entry ``alloc_entry`` is free and may be taken in this cycle
   * - ``alloc_entry[4:0]``
     - track
     - the entry that the next accepted request gets
   * - ``alloc_spare``
     - track
     - at least two entries are free
   * - ``alloc_take``
     - request
     - ``req_valid & req_ready``, combinational; track marks
       ``alloc_entry`` busy at this edge
   * - ``open_valid``
     - request
     - one-cycle pulse from the register loaded at edge 3 of every accepted
       request, refused or not, in acceptance order
   * - ``open_entry``, ``open_cls``, ``open_port``, ``open_tag``
     - request
     - the entry and the request's class, port and tag
   * - ``open_count[3:0]``
     - request
     - members expected, 1 to 8; not meaningful when refused
   * - ``open_refused``
     - request
     - no replica is sent for this request
   * - ``status_flags[2:0]``, ``live_count[5:0]``
     - track
     - sticky flags (stray, refused, member error) and entries in use, read
       by table target 5
   * - ``status_clear[2:0]``
     - request
     - one-cycle pulse from a write to target 5, with the write data's bits
       2:0

Request pipeline
----------------

Edges are counted from the edge at which ``req`` accepts a request (edge 0).
Every request reads its table words at edges 1 and 2, whatever happens on
``rep``, so a table write can never fall between the two reads of one request.

.. list-table::
   :header-rows: 1

   * - Edge
     - Request unit
   * - 0
     - Header fields and ``alloc_entry`` are registered. Data, address and
       class are in the lowest free request slot, which loads them at every
       edge at which ``req_ready`` is high. ``alloc_take`` is high in the
       cycle before this edge.
   * - 1
     - The group table is read at ``group`` and the four offset banks at
       ``{group, 0}``. The group's count copy is registered with the request.
   * - 2
     - The group word and the first offset row are written to the slot. The
       refusal is decided, and a request that is not refused joins the
       emission queue. For a count above 4 the banks are read again at
       ``{group, 1}``.
   * - 3
     - The second offset row is written to the slot. ``open_valid`` rises. On
       an idle emitter the first replica is loaded into the egress register.
   * - 4
     - On an idle emitter the first replica transfers if ``rep_ready`` is
       high. Admission guarantees that the first replica is in the egress
       register by this edge, so it transfers at edge 5 at the latest while
       ``rep_ready`` stays high.

A request is refused when its count copy is 0 or above 8, when its class is
2 or 3, or when the group word's ``op`` bit for its class is clear (bit 1 for
loads, bit 0 for stores). The count copy and the class are known at edge 1,
the ``op`` bits only from the SRAM output before edge 2. A refused request
sends no replica and takes no emitter cycle. It still opens its entry at
edge 3, and track returns its refusal.

The number of replicas comes from the count copy, and the member ports and
offsets from the table words, as in the reference model. After a core reset
the copies read 0, so every request is refused, while the SRAMs keep their
words.

The translation adds the member's offset (bits 32:0, in 256-byte units) to
address bits 46:3 of the request (bits 51:8 of the byte address) in one
44-bit adder, modulo 2^44. Bits 2:0 pass unchanged. Offset bit 33 is stored
and read back but never enters the sum.

Request slots and emission
--------------------------

The emitter has four request slots. A slot is taken at acceptance (the
lowest free one) and holds the request until its last replica is loaded into
the egress register. A refused request frees its slot at edge 2.

.. list-table:: Contents of one slot
   :header-rows: 1

   * - Written at
     - Fields
     - Bits
   * - edge 0
     - data, address, class
     - 305
   * - edge 2
     - entry, member ports, count, first offset row
     - 193
   * - edge 3
     - second offset row
     - 136

Each group of fields has its own clock gates. The gates of the fields of
edges 2 and 3 open only when the slot is written. The fields of edge 0 are
loaded into the lowest free slot at every edge at which ``req_ready`` is high,
whether a request arrives or not, and only a transfer marks the slot taken. A
free slot holds nothing that is read, so the extra loads do no harm, and the
enable of these gates comes from ``req_ready`` and the free slots, which are
both registers. When the enable followed ``req_valid``, the routed slice missed
setup at SS by 60 ps at these enables (29 of them), because the tree clocks a
gate about 120 ps ahead of its registers and the port's budget of 545 ps
leaves too little for that. Each slot's edge 0 fields sit behind nine gates
with this one enable, at most 49 registers each, which keeps a gate's clock
close to that of its registers.

Because a slot holds both offset rows, a request never reads a table word
after edge 2, however long ``rep_ready`` stays low.

Requests that are not refused enter the emission queue at edge 2, in
acceptance order. The emitter builds the replica of the head slot's current
member: port from the member field, tag ``{entry, member}``, ``group`` and
``status`` cleared, ``slice`` from ``slice_id``, and the translated address.
It steps through members 0 to count - 1, one a cycle, and then moves to the
next request without a gap. Replicas therefore leave in acceptance order.

Egress
------

``rep_valid``, ``rep_hdr`` and ``rep_data`` come straight from the egress
register. ``rep_ready`` is used only by the egress register's clock gate, the
two valid bits and one register that records it for admission. The
emitter pushes a replica whenever the skid register is empty. If the egress
register holds and the emitter pushed in the same cycle, the replica goes into
the skid register, and the emitter stops until the skid has drained into the
egress register. The pair therefore never drops or reorders a replica, and
with ``rep_ready`` high it passes one replica a cycle. The skid register
takes every replica that is pushed, and its valid bit says whether it holds
one, so its clock gate opens on a push alone.

The egress register's clock gate still follows ``rep_ready`` in the same
cycle (535 ps budget). It passed with 74 ps at SS after routing in the second
pass. Taking ``rep_ready`` off this gate would put a hold select in front of
all 330 flops of the register, behind the translation adder, whose path to
the register already missed by 23 ps there.

An edge at which the egress register holds a replica and ``rep_ready`` is
low is a stall. A stall delays every replica still owed by at most one cycle.
After the stall the skid register refills the egress register while the
emitter waits for one cycle, so no further gap appears.

Admission
---------

``req_ready`` is a register. We accept a request at edge e only if its first
replica can be loaded into the egress register by edge e + 4 behind the
replicas already owed, even if egress stalls at edge e - 1. A request that
follows one of N members is therefore accepted N or more cycles after it, and
requests to single-member groups are accepted at one a cycle.

The register cannot see a stall at the edge where it is loaded, because
``rep_ready`` reaches no logic beyond the egress registers. The pipeline
therefore loads the first replica at edge 3, one edge ahead of the bound, and
admission spends that edge on the stall it could not see.

The replica horizon K is the number of edges, counted from the current one,
after which every replica already owed has transferred if ``rep_ready`` stays
high. It is updated at every edge from registers:

* K drops by one when it is above 0;
* a stall at the last edge adds one back;
* a request accepted at the last edge with N replicas sets K to
  max(K, 3) + N, because its first replica can transfer no earlier than
  edge 4 and the others follow one a cycle. N is its count copy, or 0 when
  the count copy or the class already refuses it. A request that the ``op``
  bits refuse is counted with its full N.

``req_ready`` for the next edge is then set when

* no request is taken at this edge, K is at most 5, and an entry and a slot
  are free, or
* a request is taken at this edge, its group has at most one member, K is at
  most 4, and two entries and two slots are free (or will be after this
  edge),

and no table command is waiting for an SRAM cycle. The group's "more than one
member" bit is derived from its count copy (2 to 8) and selected by the
``group`` field of the request on ``req_hdr``. This 128:1 select is the only
logic between a request port and ``req_ready``, and it is applied last in
that register's input logic.

Why the bound holds, in outline. With ``rep_ready`` high the emitter and the
egress pair transfer one replica a cycle while replicas are owed, and each
stall delays every owed replica by at most one cycle (see Egress). So K,
kept as above, is never below the number of edges until the last owed
replica transfers. A request accepted at edge a with ``rep_ready`` high from
edge a on has its first replica transferred at max(a + 4, a + K(a - 1)),
where K(a - 1) is the horizon after edge a - 1, so the bound of 5 needs
K(a - 1) at most 5. The decision is made at edge a - 1 from K(a - 2), which
is exact, and from the request taken at a - 1. An unseen stall at a - 1 adds
at most one, which the limits 5 (no take) and 4 (a take of one member,
max(K, 3) + 1 at most 5) already include. A request of N members (N at least 2)
accepted at edge e closes ``req_ready`` for edge e + 1 through the select.
K(e) is at least 3 + N, so the decisions at edges e + 1 to e + N - 2 find K
above 5, and the next request is accepted at edge e + N or later.

Examples, with ``rep_ready`` always high:

.. list-table::
   :header-rows: 1

   * - Traffic
     - K after each acceptance
     - Accepted
   * - single-member requests back to back
     - 4
     - one a cycle
   * - 8 members at edge 0, then single-member requests
     - 11, then 4
     - edges 0, 8, 9, 10 and on
   * - 3 members at edge 0, then single-member requests
     - 6, then 4
     - edges 0, 3, 4, 5 and on

Four slots are enough for one request a cycle: at the edge of a decision the
requests of the last three edges hold their slots, and the oldest of them
frees its slot by loading its replica. When egress stops, K stops falling and
the slots fill, and either closes ``req_ready``.

Table access
------------

The table bus endpoint registers ``tbl_valid`` and ``tbl_beat`` before using
them. A command is beat 0, ``{write, target[2:0], 4'b0, index[7:0]}``, and
for a write four data beats, bits 15:0 first.

A command for the group table (target 0) or an offset bank (targets 1 to 4)
needs an SRAM cycle. From the edge at which its last beat is registered,
``req_ready`` is held low, and the access takes the first edge at which no
request reads: no request was accepted at the edge before (first read) and
none with more than four members two edges before (second read). Because no
request is accepted at the access edge either, the group word and its count
copy, both written at that edge, change between two requests: every request
accepted before it sees the old word and copy, and every request after it the
new ones. ``req_ready`` may rise again at the access edge, so the next
acceptance can be the edge after.

.. list-table:: Cycles of one command, from the edge B at which the last beat
   transfers on ``tbl_beat``
   :header-rows: 1

   * - Edge
     - Endpoint
   * - B
     - the endpoint registers the beat
   * - B + 1
     - the command starts; for an SRAM target ``req_ready`` is low from here
   * - B + 2 to B + 4
     - SRAM access: the write, or the read of the word
   * - access + 1
     - the answer register takes the read word (SRAM targets) or the status
       word (target 5); ``tbl_done`` rises
   * - access + 2 to access + 5
     - the four answer beats transfer, bits 15:0 first; the endpoint is idle
       again after the fourth

Target 5 reads ``{42'b0, live_count, 13'b0, status_flags}``. A write to
target 5 sends its data bits 2:0 on ``status_clear`` at the execute edge, so
the flags have cleared before the first answer beat. Targets 6 and 7 do
nothing and read 0. A write answers with zeros. A group table read returns
all 64 bits, and an offset read returns the 34 stored bits with bits 63:34 at
0. Bit 7 of the index is ignored for the group table.

The fourth answer beat therefore transfers at most 9 edges after the last
command beat, and a command blocks at most three acceptance edges (B + 2 to
the access edge). The unit bench measured ``tbl_done`` rising 3 to 5 edges
after the last command beat.

Reset
-----

The retimed core reset clears the count copies (every group disabled), the
slot and emission queue state, the horizon, the pipeline valid bits, the
egress and skid valid bits, ``req_ready``, ``open_valid`` and the table
endpoint. Data registers have no reset. The SRAMs keep their words, and a
table read after the reset returns them. ``req_ready`` and ``rep_valid`` are
low from the first reset edge. After the reset ``req_ready`` rises one edge
after track first offers an entry.

Ready for the first late change
-------------------------------

The first late change gives no replica to a member whose offset bit 33 is set
and lowers the request's count to match. The slot keeps bit 33 of all eight
offsets, so all eight retired bits are in registers at edge 3. The count that
``open_count`` carries at edge 3 can be reduced from the first row in the slot
and the second row on the SRAM outputs before edge 3. The emitter's member
counter can then step over retired members, and the horizon only overstates
the replicas owed, which keeps admission safe. A request whose members are
all retired can leave the emission queue without a replica, as a refused one
does.

Timing and size
---------------

A quick synthesis of ``mce_slice_request`` (Yosys with the ASAP7 LVT SS
libraries, the project's ABC script, no placement, ideal clocks) gives 13,877
cells, 3,983 of them flops and 17 clock gates. OpenSTA at 0.943 ns with 28 ps
uncertainty, 5% derate and 10% on the SRAMs gives these worst paths. They are
estimates, because the SRAM views are typical only.

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival
     - Slack
   * - ``req_hdr`` group field (525 ps input delay) through the 128:1 select
       to ``req_ready``
     - 851 ps
     - 48 ps
   * - member counter through the slot and member selects and the 44-bit
       adder to the egress register
     - 714 ps
     - 183 ps
   * - group table output through the refusal to the emission queue
     - 457 ps
     - 450 ps
   * - ``req_valid`` to ``alloc_take``, with 300 ps left for track
     - 570 ps
     - 45 ps

The select path has the least margin. Its slack moved between -9 ps and
48 ps over quick syntheses of versions of the unit that differed only
elsewhere, because ABC maps this cone for area and does not see the input
delay. At placement, with the partition's budget of 545 ps, it missed by
65 ps. The select and the last gates into ``req_ready`` are therefore a module
of their own, ``mce_slice_group_select``, with the group predecoded. The
flow keeps that module whole and maps it against the 250 ps left after the
port before it maps the rest against the period, which brought the placed
slack to -1 ps (runs/slice_admission_path.rst). ``alloc_take`` is the only combinational
signal between the units, so track should take it through as few gates as it
can.

Verification
------------

``tests/unit/slice_request/run.sh [seed]`` builds the unit bench with
Verilator and runs it. A stand-in tracking unit hands out entries, checks
every open and releases entries after a set delay. A table model follows the
commands, and a request accepted while a write is in flight may match the old
or the new word, but only as a whole. Every open is checked against its
request, and every replica against its request's expected header and data, in
order. The bench checks the five-cycle bound for every request that sees
``rep_ready`` high from its acceptance to its first replica, the spacing behind
requests of N members, one request a cycle for single-member groups,
refusals of every kind, table reads of every target, table writes under
traffic and an egress stop of over 300 cycles, a shortage of entries, and a
core reset in mid-traffic with a request waiting in the first cycle after it.
One run is about 59,000 cycles with 14,000 requests and 21,000 replicas, and
seeds 1 to 40 pass. ``quick_synth.tcl`` and ``quick_sta.tcl`` in the same
folder give the figures above.

Completion side
---------------

This section covers the tracking unit, ``mce_slice_track``.

The unit owns the 32 tracking entries. It takes member completions on ``cpl``, counts them against their
entries, sends load completions to the combiner on ``cmb``, takes the sums back
on ``res`` and returns one requester completion per request on ``rsp``. It also
hands out the tracking entries to the request side and keeps the slice's
sticky status flags. The request side opens an entry when it has read the
group, and the completion side frees the entry when the requester completion
has left.

The unit is built from six modules.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``mce_slice_track``
     - completion ingress register, combiner link with its queue, credits,
       ``cpl_ready``, status flags
   * - ``mce_slice_count``
     - tracking table and count loop
   * - ``mce_slice_alloc``
     - entry allocation, live count, refusal places
   * - ``mce_slice_result_queue``
     - load-result queue
   * - ``mce_slice_rsp``
     - store and refusal queues, ``rsp`` arbitration and output register
   * - ``mce_slice_entry_queue``
     - small queue used for stores and refusals

Completion pipeline
~~~~~~~~~~~~~~~~~~~

Edges are counted from the edge at which ``cpl`` accepts the completion.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - ingress register takes ``cls``, ``tag``, ``status``, ``slice`` and the data
   * - 1
     - tracking entry updated; the classified completion is registered, and a
       counted load completion starts on ``cmb`` with its lower beat, or
       joins the link queue when the link is busy
   * - 2
     - the requester completion of a store whose last member completion this
       was is loaded into the ``rsp`` output register; the upper beat of a
       load completion started at edge 1 is on ``cmb``
   * - 3
     - that completion is transferred on ``rsp`` when ``rsp_ready`` is high

A store's completion therefore leaves 3 cycles after its last member
completion, one cycle inside the bound of 4.

Nothing that has been accepted waits for anything else. Every resource that a
completion may need after edge 0 is held before ``cpl_ready`` is raised, so a
store completion never sits behind a load completion that is waiting for a
combiner credit or for the link. Stores do not use the link or its queue.

Tracking table
~~~~~~~~~~~~~~

Each entry is a set of flops.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Written
     - Reset
   * - ``busy``
     - 1
     - set when the request side takes the entry, cleared when it is freed
     - yes
   * - ``live``
     - 1
     - set at open, cleared when the entry is freed
     - yes
   * - class
     - 1
     - at open: request ``cls[0]``, 0 for a load, 1 for a store
     - no
   * - port, tag
     - 6, 8
     - at open: the requester's
     - no
   * - awaited
     - 8
     - at open: slots 0 to count-1, or none for a refused request; each counted
       completion clears its slot
     - no
   * - started
     - 1
     - cleared at open, set by the first counted completion
     - no
   * - error
     - 1
     - cleared at open, set by a counted completion with a non-zero status
     - no

A completion is counted when its ``slice`` is the slice's own, its ``cls`` is
2 for a load entry or 3 for a store entry, and its entry is live with its slot
still awaited. Everything else is dropped and sets the stray flag. A refused
entry awaits no slot, and an entry whose completions have all been counted
awaits none either, so completions for them are strays without any further
check. After a core reset no entry is live.

The counted completion is the last one when it clears the last awaited slot,
and the first one when ``started`` was clear. Every entry compares the
ingress register against its own state in parallel and writes only its own
flops, so the loop from an entry's flops back to them is a decoder, an 8-way
select of the awaited bit and a few gates. Two completions for one entry on
consecutive cycles need no forwarding. The 32-way selects come after the loop,
on the way to the output registers of edge 1.

The first late change removes retired members from the count. Here that means
leaving their slots out of the awaited mask at open, so the change reaches the
open path and not the loop. The loop itself also keeps room for added logic:
in the trial synthesis below, the paths into the table state have at least
385 ps of slack and those into the classified outputs 367 ps.

Entry allocation
~~~~~~~~~~~~~~~~

``alloc_entry`` is the lowest free entry, registered one cycle ahead, with
``alloc_avail`` and ``alloc_spare`` (at least two entries free). When the
request side takes the entry, the next lowest one is offered at the following
edge. The take arrives late in the cycle, so both outcomes are computed and the
take only selects between them. The entry is freed one edge after its
requester completion has been transferred, and ``live_count`` counts busy
entries.

Every taken entry also holds a place in the refusal queue until its open shows
that the request was not refused. ``alloc_avail`` and ``alloc_spare`` are low
while the refusal queue could not take the refusals of all requests between
take and open. The queue needs no overflow path and stays small (8 places).
At one request a cycle at most 5 requests are between take and open, so normal
traffic never sees this hold.

Combiner link and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

The combiner adds eight lanes a cycle, so a counted load completion goes to
it on ``cmb`` in two beats on consecutive cycles (``LINK_BEATS`` of 2). The
lower beat has ``cmb_upper`` low and carries data bits 127:0 (lanes 0 to 7),
and the upper beat has ``cmb_upper`` high and carries bits 255:128 (lanes 8
to 15). ``cmb_valid`` is high for both beats, and ``cmb_entry``,
``cmb_first``, ``cmb_last`` and ``cmb_status`` are the same on both.
``cmb_status`` is the entry's merged status so far (0 or 1), so on the last
completion it is the merged status of the request. Bit 1 of ``cmb_status`` is
always 0.

``cpl`` accepts up to one completion a cycle, and the link carries one every
two cycles, so a load completion that is classified while the link is busy
waits in the link queue. The queue has ``LINK_DEPTH`` (2) places of 264 bits
each (entry, both marks, status and all 256 data bits). At every edge the
output registers take the queue's head, or, when the queue is empty, the
completion that is being classified, which then starts on ``cmb`` at edge 1
as before. After a lower beat the output data registers take the upper half
from a 128-bit register loaded with the lower beat, and the header registers
hold. Completions leave in the order in which they were counted, so the first
and last marks of an entry reach the combiner in order. Every ``cmb`` output
comes from a register, and the clock gates of the queue and the output
registers follow registers only.

With load completions offered at one a cycle on an idle slice, the link is
busy in every cycle from the first completion on, and ``cpl_ready`` lets one
load completion in every second cycle.

.. list-table:: Single-member loads offered at one a cycle
   :header-rows: 1

   * - Edge
     - Accepted
     - ``cmb`` after the edge
     - Link queue after the edge
   * - 0
     - A
     -
     -
   * - 1
     - B
     - A lower
     -
   * - 2
     - C
     - A upper
     - B
   * - 3
     - D
     - B lower
     - C
   * - 4
     - E
     - B upper
     - C, D
   * - 5
     -
     - C lower
     - D, E
   * - 6
     - F
     - C upper
     - D, E

The slice starts with 8 credits, one per place of its input buffer in the
combiner. A completion uses one credit, for both beats. The credit is counted
one edge after the completion was classified, from the count loop's output
register, whether the completion is then on ``cmb`` or in the link queue, so
the buffer can never be overrun. A returned credit (``cmb_credit``) counts in
the same cycle, because it comes straight from the top's register stage.

.. list-table:: Credit loop, link idle
   :header-rows: 1

   * - Edge
     - Step
   * - a-1
     - ``cpl_ready`` is raised with a credit held for a completion at edge a
   * - a
     - completion accepted
   * - a+1
     - lower beat on ``cmb``
   * - a+2
     - upper beat on ``cmb``; lower beat in the top register stage
   * - a+3
     - lower beat written into the combiner's input buffer
   * - a+4
     - picked, lower half read; upper beat written
   * - a+5
     - upper half read
   * - a+6
     - place released, credit register set
   * - a+7
     - top register stage; ``cmb_credit`` is high in the next cycle
   * - a+8
     - ``cpl_ready`` is raised again with this credit

A credit therefore serves one completion every 9 cycles, or every 13 when the
completion waited 4 cycles in the link queue, as it does at the full rate of
the example above. With 8 credits one slice alone can keep its link busy, as
long as the combiner picks a completion one edge after its lower beat was
written and releases the place one edge after reading the upper half, as
``mce_combiner`` does.

The partition keeps a build with sixteen lanes (``LINK_BEATS`` of 1). Its
``cmb_data`` has 256 bits, each completion is one beat with ``cmb_upper`` low,
and the link takes one completion a cycle. The link queue and the upper-half
register are then left out, and the count loop's output registers drive
``cmb`` directly, so a credit serves one completion every 8 cycles (a-1 to
a+7, with the combiner picking at a+4 and releasing at a+5).

Ingress ready
~~~~~~~~~~~~~

``cpl_ready`` is a register. It is raised only when four resources are held
for every completion that has been accepted but not yet classified: one in the
ingress register, one that may be accepted at this edge and one that may be
accepted at the next. Each is taken as the last completion of its class.

.. list-table::
   :header-rows: 1

   * - Resource
     - Needed by
     - Free count used
   * - combiner credit
     - every counted load completion
     - credits after this edge, including a returned one
   * - link place
     - every counted load completion
     - ``LINK_DEPTH`` + 1 less the completions in the link queue, plus one
       when the link starts a completion at this edge
   * - load-result place
     - a last load completion
     - places neither reserved nor holding a result after this edge
   * - store place
     - a last store completion
     - store-queue places after this edge, counting a classified store as
       queued and none as leaving

The ingress register counts only when it holds a completion of that class
(``cls`` 2 for the first three, 3 for the fourth). ``rsp_ready`` enters only the
result count, and only as the select between two precomputed results.

The link count looks three edges ahead, to the classification of the
completion that may be accepted at the next edge. A completion holds a link
place, in the queue or in the output registers, until its upper beat has been
sent. The one on ``cmb`` now has gone within two edges, and one that the link
starts at this edge has gone by the third, so only the queue is counted, less
that one. In the example above, in the cycle after edge 3, B's lower beat is
on ``cmb``, the queue holds C, D is in the ingress register and ``cpl_ready``
is high. That needs 1 + 3 places against 3, so ``cpl_ready`` falls at edge 4
and nothing is accepted at edge 5. In the cycle after edge 4 the queue holds C
and D, E is in the ingress register and C starts at edge 5, which needs 2 + 2
places against 3 + 1, so ``cpl_ready`` rises again for F at edge 6. A
load-class stray in the ingress register counts as both a need and a start,
which cancel.

With ``LINK_DEPTH`` of 2, up to three load completions in a row do not lower
``cpl_ready`` while the loads stay within the link's rate on average, so the
stores around them keep their rate. Four in a row, or loads faster than the
link can carry, close the ingress for a cycle now and then, to stores as well.
One place would give the same full load rate but would close the ingress for a
cycle behind every two load completions in a row. In the unit testbench
(seed 1), stores at one a cycle mixed with 10% loads never found the ingress
closed by the link, and with half loads and half stores the link was busy in
88% of the cycles.

Load-result queue
~~~~~~~~~~~~~~~~~

A last load completion reserves a place when it is classified, so the result
on ``res`` always finds one; ``res`` has no ready. A result comes in two beats
on consecutive cycles, with ``res_valid`` high for both, ``res_upper`` low
and then high, and the same ``res_entry`` and ``res_status``. Each beat is
written straight from the ports into its half of the place at the write
pointer: the lower beat with entry and status into the lower half, and the
upper beat, data bits 255:128, into the upper half. Results leave in the
order in which they came. The place is free again when its result is loaded
into the ``rsp`` output register.

No clock gate of the queue follows a port. Two registers record the beat taken
at the last edge, a lower beat or a last beat (the upper beat, or with one
beat every beat). The lower half of the place at the write pointer is open
while a result is awaited (more places reserved than results complete) and
the last beat was not a lower one. Its upper half is open in the cycle after a
lower beat, which always carries the upper beat. The write pointer moves, and
the result counts as complete, one edge after its last beat, from the
registered flag. The place that a beat lands in and the head's valid bit
already include that flag, so a result can be loaded into the ``rsp`` output
register at the edge after its upper beat, as a one-beat result was. A place
that holds a result is never opened, because while a result is awaited the
write pointer stands on a free place.

The depth is set by the loop from raising ``cpl_ready`` for a last load
completion to raising it again with the same place. Let P be the number of
edges from the write into the combiner's input buffer to its result register.

.. list-table:: Result loop
   :header-rows: 1

   * - Edge
     - Step
   * - a-1
     - ``cpl_ready`` raised with a place held
   * - a to a+3
     - accepted, lower beat on ``cmb``, top stage, combiner input buffer
   * - a+3+P
     - lower half in the combiner's result register
   * - a+4+P
     - lower beat in the top register stage
   * - a+5+P
     - lower beat written into the queue
   * - a+6+P
     - upper beat written into the queue
   * - a+7+P
     - loaded into the ``rsp`` output register; the place counts as free
       in this cycle

A place is therefore busy for P+8 cycles of each use, and last load
completions come at most every second cycle, so (P+8)/2 places would do.
``mce_combiner`` loads its result register four edges after the buffer write
(pick, partial, sum, result), so P is 4 and 6 places would do. The queue
keeps 8 places (``LOAD_RESULT_DEPTH``), which covers a combiner up to four
cycles slower. The one-beat build keeps 12: there a place is busy for P+7
cycles at up to one completion a cycle. The unit testbench measured
single-member loads at one every two cycles for P of 4 to 8 with two beats,
and 941 and 889 in 2,000 cycles for P of 9 and 10, as the loop predicts.

Requester completions
~~~~~~~~~~~~~~~~~~~~~

Store completions go first on ``rsp``. A store whose last completion was
classified at edge 1 goes straight into the output register at edge 2 when no
older store completion waits; otherwise it joins the store queue (4 places,
``STORE_DEPTH``), whose head goes next. The free-place count for
``cpl_ready`` assumes that the classified store is queued. With a store
classified every cycle that count needs 3 free places, so 4 is the smallest
depth that keeps ``cpl_ready`` high for stores at one a cycle.

Load results and refusals share the turns that stores leave free. When both
wait they alternate. A refusal (``open_refused``) puts its entry number in the
refusal queue at open and sets the refused flag. Its requester completion has
status 2 and zero data.

A load result or refusal must not wait for ever behind stores arriving at one a
cycle. Once the load side has waited ``WAIT_LIMIT`` (6) cycles, ``cpl_ready``
drops for one cycle. The missing acceptance leaves a free turn on ``rsp`` three
edges later, after every store already accepted has gone. No second cycle is
dropped while a dropped one is still on its way. When the store queue is empty
the load side is served 6 + 5 = 11 cycles after it started waiting. At full
store rate the store queue holds at most one completion, which costs one more
dropped cycle, so the wait stays within 15 cycles, against 16 allowed. The
longest wait measured in the unit testbench was 11 cycles.

The skipped cycle alone can lose its turn when ``rsp_ready`` falls now and
then (protocol chapter, Load-side wait). The wait counter runs in every cycle
in which a load result or refusal waits behind another requester completion,
with ``rsp_ready`` high or low, and once it has reached ``HOLD_LIMIT`` (10)
``cpl_ready`` stays low until that load result or refusal is loaded into the
output register.

The requester completion header is built from the tracking entry when the
completion is loaded into the output register.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``cls``
     - ``{1, class}``: 2 for a load, 3 for a store
   * - ``port``, ``tag``
     - from the entry
   * - ``status``
     - 2 for a refusal, ``res_status`` for a load, the merged status for a store
   * - ``group``, ``slice``, ``addr``
     - 0
   * - data
     - the result for a load, else 0

``rsp`` is driven by one output register with no skid register behind it. What
goes next is chosen from flops alone. The output register's nine clock gates
open whenever a completion waits, and at each of the 278 flops ``rsp_ready``
selects between that completion and the one held. It also decides whether the
chosen queue moves. Its paths are that select and the queue pointers and
counts, written as a late select between two precomputed values. When the
gates' enable followed ``rsp_ready``, the routed slice missed setup at SS by
59 ps at these enables, for the same reason as at the request slots.

Status flags
~~~~~~~~~~~~

``status_flags[0]`` is stray, ``[1]`` refused and ``[2]`` member error, the
order of the slice status word. ``status_clear`` uses the same bits. A flag
set at the edge of its clear stays set. A stray sets its flag 2 edges after
the completion was accepted, a member error likewise, and a refusal at its
open edge.

Reset of the tracking unit
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears ``busy`` and ``live`` of every entry, the credit count
(back to 8), the queue pointers and counts, the output valid, the link's
valid and upper bits, the result queue's beat flags and the status flags. A
reset that comes between the two beats of a completion leaves its lower beat
alone on ``cmb``. The combiner and the top's link stages take the same core
reset and drop it. ``cpl_ready`` and ``alloc_avail`` are low during reset and
rise one edge after it ends. Completions that arrive after the reset find no
live entry and are dropped as strays.

Registers and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

The wide register banks sit behind ``mce_clock_gate``, whose test enable is
``scan_en | test_mode``.

.. list-table::
   :header-rows: 1

   * - Bank
     - Bits
     - Enable
   * - completion ingress
     - 270
     - ``cpl_ready``
   * - ``cmb`` output registers (data and header)
     - 136
     - a lower beat on ``cmb``, a completion in the link queue or a
       load-class completion in the ingress register
   * - upper-half register
     - 128
     - no lower beat on ``cmb``, and a completion in the link queue or a
       load-class completion in the ingress register
   * - each link queue place
     - 264
     - a load-class completion in the ingress register while a lower beat is
       on ``cmb`` or the queue is not empty, and the write pointer at this
       place
   * - lower half of each load-result place
     - 135
     - a result awaited, no lower beat taken at the last edge, and the beat
       landing in this place
   * - upper half of each load-result place
     - 128
     - a lower beat taken at the last edge, and the beat landing in this place
   * - ``rsp`` output register
     - 278
     - a completion waits to be sent (``rsp_ready`` then selects load or
       hold at each flop)
   * - each tracking entry's class, port and tag
     - 15
     - open of this entry

Every enable comes from registers of the unit, so no clock gate follows a
port in the same cycle. A link queue place is also written when the
completion in the ingress register turns out to be a stray, which does no
harm because only a counted completion moves the write pointer.

Data registers have no reset. Control registers (valid bits, pointers,
counts, ``busy``, ``live``, flags, ``cpl_ready``) have a synchronous reset.

Parameters of the tracking unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Set by
   * - ``LINK_BEATS``
     - 2
     - beats per completion on ``cmb`` and ``res``; 1 for a combiner with
       sixteen lanes
   * - ``LINK_DEPTH``
     - 2
     - up to three load completions in a row without closing the ingress
   * - ``LOAD_RESULT_DEPTH``
     - 8, 12 with one beat
     - result loop, (P+8)/2 with P up to 8; with one beat P+7 with P up to 5
   * - ``STORE_DEPTH``
     - 4
     - stores at one a cycle
   * - ``REFUSAL_DEPTH``
     - 8
     - requests between take and open, plus queued refusals
   * - ``WAIT_LIMIT``
     - 6
     - load-side wait within 16 cycles
   * - ``HOLD_LIMIT``
     - 10
     - load side never held back for good when ``rsp_ready`` stalls

Verification of the tracking unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit testbench (``tests/unit/slice_track``, ``make -C
tests/unit/slice_track SEED=n``, with ``LINK_BEATS=1`` for the one-beat
build) drives the unit with a stub request side, a member fabric and a stub
combiner that has the timing of ``mce_combiner`` and sums 16-bit lanes. The
stub picks a completion one edge after its lower beat was written into its
buffer, reads the upper half one edge after the pick, returns the credit one
edge after the last half was read, and sends the result P edges after the
write, lower beat first. A reference model of the tracking table decides at
each acceptance whether the completion counts, and checks every requester
completion (header, data, entry, and that it is not early), the flags cycle
by cycle, ``live_count``, the allocation and the combiner's first marks and
buffer occupancy. Every beat on ``cmb`` is checked: an upper beat follows its
lower beat in the next cycle with the same entry, marks and status, and no
upper beat comes alone. The link queue is checked against its depth.

.. list-table::
   :header-rows: 1

   * - Phase
     - What it checks
   * - mixed traffic
     - random classes, 1 to 8 members in any order, member errors, refusals,
       strays of every kind, random ``rsp_ready`` and flag clears
   * - bursts
     - all members of a request answering on consecutive cycles
   * - single-member loads
     - one slice alone with loads offered at one a cycle: loads accepted in
       at least 49% of the cycles (98% with one beat), beats on ``cmb`` in at
       least 98%, and every result on ``rsp`` two edges after its last beat
   * - loads and stores
     - half loads and half stores at one a cycle, which fills the link; store
       latency and the cycles in which the link closed the ingress
   * - stores with loads
     - stores at one a cycle with load results waiting, also after short
       ``rsp_ready`` drops; store latency, load-side wait and the cycles in
       which the link closed the ingress
   * - credit stalls
     - the combiner picks this slice's completions in one turn of four, as
       with four slices loading; store latency
   * - result queue full
     - ``rsp_ready`` low for 150 cycles at a time with a slow combiner
   * - core reset
     - eight resets in mid-traffic, three of them at the edge at which the
       link starts a completion from its queue, so that the reset cuts it
       after the lower beat; old completions arriving after the resets, a
       completion offered in the first cycle after each reset

The slice has one reset, the core reset, so every reset of the testbench is a
reset of that domain alone. The stray kinds are a wrong slice, an entry that
is not live, a slot beyond the count, a repeated slot, a wrong class, a
refused entry and a completion sent before a reset. Seeds 1 to 30 passed with
two beats and with one.

.. list-table:: Results of seed 1
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
   * - single-member loads per cycle
     - 50.0%
     - at least 49%
   * - cycles with a beat on ``cmb``, single-member loads
     - 100%
     - at least 98%
   * - last result beat to requester completion
     - 2 edges
     - 2
   * - last store completion to requester completion
     - 3 cycles
     - 4
   * - load-side wait behind stores
     - 11 cycles
     - 16
   * - cycles in which the link closed the ingress, stores with 10% loads
     - 0
     -
   * - beats on ``cmb``, half loads and half stores
     - 88%
     -
   * - completions cut after the lower beat by a reset
     - 6
     - at least 1
   * - load-result places used at most
     - 12 of 12
     -

Twenty faults planted one at a time in the one-beat RTL were each caught by
the testbench, among them a missing credit check, a wrong last detection, a
missing slice check and clear taking priority over set. Twelve more, in the
link and the result queue, were caught as well: the link place left out of
``cpl_ready`` or counted one too many, the release at the third edge always
counted, a first mark changed on the upper beat, the upper half taken from the
lower, no upper beat, the queue passed over by a new completion, a completion
sent without being queued, the write pointer moved on the lower beat, the
upper half opened on any beat, a result place opened while no result is
awaited, and the head valid one edge late.

Timing and size of the tracking unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/unit/slice_track/quick_synth.tcl`` maps the unit with Yosys to ASAP7
LVT cells at SS, and ``quick_sta.tcl`` times it with OpenSTA at 943 ps with
28 ps of setup uncertainty, 5% derate, ideal clocks and the slice's port
budgets. The table compares the unit with one 256-bit beat per completion, no link
queue and 12 result places, as it was before the links were cut to 128 bits,
with the two-beat unit and its 8 result places.

.. list-table::
   :header-rows: 1

   * - Figure
     - One beat
     - Two beats
   * - cells
     - 14,111
     - 13,430
   * - flops
     - 4,995
     - 4,480
   * - flops in the load-result queue
     - 3,188
     - 2,130
   * - flops of the ``cmb`` link (queue, upper half, output registers)
     - 256
     - 800
   * - clock gates
     - 55
     - 62
   * - worst slack, register to register
     - 291 ps
     - 268 ps
   * - worst slack, from ports
     - -11 ps, ``rsp_ready`` (575 ps budget) to the store queue
     - 62 ps, the same path

The link queue's two places take 528 flops and the upper-half register 128,
while ``cmb_data`` loses 128, and the result queue gives up four places
(1,058 flops). Each load-result place gets a second clock gate for its upper
half. The port path moves between quick syntheses of versions that differ only
elsewhere, as ABC maps it for area. The link's own paths have at least 340 ps
of slack (count loop to ``cmb_valid`` and to the queue places), and the
result places' gate enables, which now come from registers, 540 ps.
