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
       class are written to a free request slot. ``alloc_take`` is high in the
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

Each group of fields has its own clock gate, enabled only when it is written.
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
register. ``rep_ready`` is used only by the egress register, the skid register
and their valid bits, and by one register that records it for admission. The
emitter pushes a replica whenever the skid register is empty. If the egress
register holds and the emitter pushed in the same cycle, the replica goes into
the skid register, and the emitter stops until the skid has drained into the
egress register. The pair therefore never drops or reorders a replica, and
with ``rep_ready`` high it passes one replica a cycle.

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
delay. The placed flow's timing repair has to work on it, and the count
copies belong next to the west edge. ``alloc_take`` is the only combinational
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
