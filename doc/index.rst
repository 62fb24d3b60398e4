Geislingen-MCE specification
============================

Geislingen-MCE is the multicast expansion and reduction engine of a 64-port
scale-up GPU switch. A GPU sends one multicast load or store to the switch.
The engine looks up the request's group, sends one translated replica to each
member, counts the members' completions and returns a single merged completion
to the requester. For a load, the members' data is summed in BF16 on the way
back. This is the transaction model of "Programmable Scale-Up Switches for
Software-Defined GPU Fabrics", section 4 (the multicast and reduce operators),
with the request-completion rules of its section 5: every request gets exactly
one completion with its own tag, or a bounded error path.

The engine has four expansion slices, each serving the multicast traffic of 16
ports, one shared BF16 combiner and a top level with the APB registers, table
programming and the links between the partitions. It is built in ASAP7 for a
core clock of 1.06 GHz at the slow corner (SS, 0.63 V, 100 C).

RTL freeze
----------

The RTL is frozen from commit a9e44e2, whose last change gave the slice's
slot ingress and response output registers nine clock gates each (the clock
tree's setup report called for it). Coverage of all runs is then 98.9% of
lines and 98.5% of branches, with no exclusion, and CI checks it on every
landing. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

After the freeze the combiner's lane count was set to 8, the default of
``LANES`` in ``mce_combiner``, because the design synthesized to twice its
planned size: the combiner gave 43,905 cells at 16 lanes against the 20,000
planned, and gives 34,413 at 8. The requirements accept 8 to 16 lanes after
trial synthesis. At 8 the combiner takes one completion every two cycles,
and the specification's limits on the testbench's reduce rates are at least
49% of one a cycle.

Later changes after the freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The combiner's in-loop forward only at 16 lanes
     - at 8 lanes it can never be used, so its cells had no function
   * - Slice clock gates enabled from registers only
     - sign-off at SS: ``req_valid`` to the slot ingress gates -0.060 ns,
       ``rsp_ready`` to the output gates -0.059 ns
   * - Top: skid stages on ``rsp1`` and ``rsp3``, constant header bits at the
       ports, ignored inputs tied at the slices
     - the top's replan and its design review (Replanned top); the 268
       unconstrained endpoints of the top's sign-off
   * - Top: one result stage for each row of slices
     - a trial global route of the replanned top, 76,231 of its gcell
       overflow on the shared result register's nets

.. toctree::
   :maxdepth: 1

   interface
   slice
   combiner
   top
   protocol
   floorplan
   model
   verification
   integration
   eco1_retired_members
   eco2_overflow_flags
   design_review

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - SRAMs
     - Planned cells
   * - ``mce_slice``
     - ``u_slice0`` to ``u_slice3``, one GDS
     - one ``fakeram7_128x64`` group table, four ``fakeram7_256x34`` offset banks
     - 27,809
   * - ``mce_combiner``
     - ``u_combiner``
     - four ``fakeregfile_128x64`` partial banks (1R1W)
     - 34,413 at 8 lanes
   * - ``mce_top``
     - the top
     - none of its own
     - 5,105 own cells

Both partitions are hardened once and placed as macros in the top. The
planned cell counts are those of each level's first synthesis in the flow,
the combiner's at 8 lanes. They replace the first estimates of 19,000 cells
for a slice, 20,000 for the combiner at 16 lanes and 10,000 for the top's own
logic. The estimates were low mostly because ``DFFHQNx1`` has only an
inverted output, so every flop that meets a port or a macro pin needs an
inverter behind it. The counts of later synthesis runs are in the floorplan
and top chapters and in runs/.

Operation
---------

A request enters slice k on ``req{k}``. At acceptance it takes one of the
slice's 32 tracking entries. One cycle later the slice reads the group table
at the request's group and the four offset banks at the first half of the
group's offset rows, and a request with more than four members reads the
second half in the next cycle. Each replica gets the member's port, the tag
``{entry, slot}``, the slice's number and the request's address moved by the
member's offset. The first replica is on ``rep{k}`` four cycles after
acceptance on an idle slice and never later than five, and one more follows
every cycle.

Members answer each replica once, in any order, echoing the tag and the
slice number. The slice counts them in the tracking entry. Store completions
need no data, so when the last one arrives the slice builds the requester
completion at once. Load completions carry 32 bytes, sixteen BF16 lanes, which
the slice forwards to the combiner with their entry number and first and last
marks. The combiner keeps one partial sum for each slice and entry, and on the
last completion sends the sum back to the slice, which returns it to the
requester on ``rsp{k}``.

Software programs each slice's group table and offset banks one word at a
time through APB. A group entry lists up to eight member ports, the member
count and the classes that the group allows. A request to a disabled group,
or of a class that the group does not allow, is refused: it gets a completion
with status 2 and no replica.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organisation
   * - group table
     - ``fakeram7_128x64``
     - 1 per slice
     - one word per group: members, count, op
   * - offset banks
     - ``fakeram7_256x34``
     - 4 per slice
     - bank b at ``{group, h}`` holds slot 4h + b
   * - partials
     - ``fakeregfile_128x64``
     - 4 in the combiner
     - address ``{slice, entry}``; bank k holds lanes 4k to 4k+3

Every SRAM sits behind a wrapper (``mce_sram_group``, ``mce_sram_offset``,
``mce_sram_partial``). The macros come with typical-corner views only, so
their timing carries a 10% derate, and every figure that rests on them is an
estimate. Their read data is 218 ps after the clock edge, 240 ps with the
derate, and every input needs 50 ps of setup and of hold.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reached by
   * - request accepted to first replica
     - 5 cycles
     - fixed read edges and strict admission (slice chapter)
   * - last store completion to requester completion
     - 4 cycles
     - store completion register with first priority on ``rsp``
   * - replicas per slice
     - one a cycle
     - emitter with both offset rows held
   * - member completions per slice
     - one a cycle, also for one entry
     - one-cycle count loop
   * - load completions into the combiner
     - one every two cycles for all slices together, also for one tag
     - two halves of eight lanes through the one-cycle BF16 loop with forward
       paths

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.943 ns in ``func``, 10 ns in ``shift``
     - everything but the APB block
   * - ``pclk``
     - 10 ns
     - APB block, asynchronous to ``clk``

Uncertainty is 28 ps for setup and 8 ps for hold in both modes. ``func`` holds
``scan_en`` and ``test_mode`` at 0, and ``shift`` holds both at 1 and runs
both clocks at 100 MHz. Scan chains never mix clocks, so ``shift`` has no
crossing. Every flop sits on a chain except the first stage of each reset
synchronizer.

``rst_n`` and ``presetn`` are asserted asynchronously and released through
two-register synchronizers at the top, each also synchronized into the other
domain. The partitions retime the synchronized core reset once more, and all
their flops use it as a synchronous reset, because ASAP7 has no scan flop with
an asynchronous reset. What each reset does alone is stated in the interface
chapter, and the top chapter gives the handshakes behind it.

The only crossings between ``clk`` and ``pclk`` are in the top: the table
command and its answer, the combiner status word and its clear, and the two
resets. Each goes through a two-register synchronizer, and the data it
qualifies is held stable while it crosses.
