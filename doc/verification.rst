Verification
============

The top-level testbench (``tb/mce_top_tb.sv``, with ``tb/mce_bench_pkg.sv``)
drives ``mce_top`` from its ports alone and checks it against the interface
chapter. It was written from that chapter and the figures of the plan, not
from the RTL. Every run is self-checking: it ends with ``BENCH PASS`` or
prints ``BENCH FAIL`` and the failing case, and a run that finds nothing to
complete stops on its watchdog. It is the sign-off bench of the top and of
the slice. The combiner's sign-off runs use a port-level bench of its own
(Combiner, Sign-off testbench), which fills its buffers and follows its
pick order; with the top-level bench 5 of 30 mutants drawn in the combiner
survived, with its own bench 1 (``signoff run signoff/mce_combiner.toml
--only bench,coverage,mutants`` on baa86c7: 29 of 30, 19 of 20 in control,
coverage 100% of lines and branches).

We build and run it with Verilator 5 (``--binary --timing``). ``make bench``
builds ``build/h_tb/obj/Vmce_top_tb`` from ``designs/mce_top.json`` and runs
every entry of the design file's ``plusargs``, four at a time, with
``+period_ns=0.943`` added last as the sign-off does. ``make bench-run
ARGS="+test=errors +seed=4"`` repeats a single run. Each run takes
``+test=NAME`` and ``+seed=N``. The seed sets every random choice, so a run
repeats exactly.

Models
------

The bench has a model for each party on the links. All inputs of the engine
change on the falling edge of their clock and are sampled with the outputs on
the rising edge.

.. list-table::
   :header-rows: 1

   * - Model
     - What it does
   * - Requester, one per slice
     - Offers requests on ``req{k}`` with random gaps and holds each until it
       is taken. It picks the group and class from the run's mix, a random
       requester port and tag (never one that is still outstanding on that
       slice), a random address (some near the top of the 47-bit range, to
       wrap the translation) and data, and random ``status`` and ``slice``
       bits, which the engine must ignore.
   * - Members
     - Take replicas on ``rep{k}`` with the run's ready pattern. Each replica
       is answered once on ``cpl{s}``, where s is the replica's ``slice``
       field, after a random delay and in random order, or with all answers
       of one request back to back. Loads are answered with BF16 lanes that
       the bench chooses, and some answers carry a non-zero status. Random
       ``group`` and ``addr`` bits go with every answer.
   * - Stray source
     - Puts completions among the real ones that the slice must drop: a copy
       of a waiting answer with another ``slice`` number, a copy with the
       wrong class, a slot already counted, a slot at or above the count, and
       an entry that holds no request.
   * - Requester sinks
     - Take ``rsp{k}`` with the run's ready pattern.
   * - APB master
     - Programs and reads the tables through the table registers, on
       ``pclk`` at 10 ns with a phase that the seed sets, so that the two
       clocks drift freely.

Scoreboard
----------

When a request is accepted, the scoreboard decides from its table model
whether the slice refuses it. If not, it keeps every table word that the
request may have read: the current word, and also the new one while a write
to that word is between its ``TBL_CMD`` write and the end of ``busy``. The
group word stays whole, while each offset word may be old or new on its own,
as the interface chapter allows.

Replicas must leave each slice in acceptance order. The first replica of a
request (slot 0) gives the entry number, which the bench learns and never
predicts, and the entry must not belong to another live request. Every
replica is checked field by field: class, member port of its slot, tag
``{entry, slot}`` with consecutive slots, zero group and status, the slice's
own number, the address moved by the slot's offset modulo 2^47, and the
request's data. A port that matches only one of two group words settles the
request on that word, and a request ends after exactly the count of the word
it used.

The bench counts a member completion only when it is the first answer to one
of the replicas of a live request, and treats every other completion as a
stray. For a load it adds the data lane by lane in the order in which the
slice accepted the completions, with its own BF16 add
(``bf16_add`` in ``tb/mce_bench_pkg.sv``). That function follows the rules of
the interface chapter, and we compared it with an exact rational-arithmetic
reference on 300,000 operand pairs, zeros, subnormals, infinities, NaNs,
overflows and ties among them, without a difference.

The requester completion is matched by its port and tag. It must come after
every member completion of the request has been counted, with the class, the
status (2 refused, 1 after a counted error, else 0), zero group, slice and
address, and the expected data: the sum for a load, zero otherwise.

The top drives the header bits that the interface fixes from constants (top
chapter, Constant bits), so these are checked on their own on every transfer,
whether or not the scoreboard can match it to a request. Every ``rsp{k}``
transfer must carry ``cls[1]`` = 1 and zero ``group``, ``slice`` and
``addr``, and every ``rep{k}`` transfer zero ``group`` and ``status`` and
``slice`` = k. The scoreboard compares the whole requester completion header
as well, and the replica's ``group``, ``status`` and ``slice`` field by field,
but only for transfers that it matches.

These bounds are checked in every cycle, in every run:

* a request's first replica leaves within 5 cycles of its acceptance, plus
  one cycle for every cycle with ``rep{k}_ready`` low from the acceptance on,
  which reads "the slice accepts no request that could not keep it once
  ready returns" as a bound that stalls move out but never remove
* the replicas of one request follow each other on consecutive cycles while
  ``rep{k}_ready`` is high
* a store whose last member completion was accepted with ``rsp{k}_ready``
  high from then on completes within the interface's bound (Requester
  completions). The bench applies 4 cycles where ``rsp{k}_ready`` was also
  high in the 8 cycles before that acceptance, and otherwise 5 cycles on
  slices 0 and 2 and 7 on slices 1 and 3. That is not the interface's rule
  in two cases, a known weakness of the bench: a store accepted within 8
  cycles of a stall but after its backlog has drained is held to 5 or 7
  where the interface gives 4, and a backlog that drains for longer than 8
  cycles (stores at one a cycle) would be held to 4 where the interface
  gives 5 or 7, so a correct design could fail there
* a completion offered on ``cpl{k}`` is taken within 1,000 cycles, far
  beyond any stall that a run applies, so that no link starves
* a slice never holds more than 32 requests. Slices 1 and 3 free an entry
  when its requester completion enters the top's skid stage, which holds
  two, so they may hold up to two more whose completions are due (every
  member completion counted, or refused), and may give the entry of such a
  request to a new one
* the engine holds a replica or requester completion unchanged until it is
  taken
* from the fourth cycle after ``rst_n`` falls to the third after it rises, no
  ready and no valid of the engine is high
* ``apb_pready`` is low in the APB reset and high otherwise.

The slice status word (target 5) is checked whenever it is read. A flag must
read 1 if an event that sets it happened after its last clear and at least
20 cycles before the read, and 0 if no such event happened since 20 cycles
before its last clear. The live count must match when no request was
accepted or completed on that slice in the 20 cycles before the read.
``CMB_STATUS`` is checked the same way, with the 8 ``pclk`` plus 8 ``clk``
cycles that the interface chapter allows: an invalid flag must be set after
a load whose sum went through an add that gave the canonical NaN, and must
be clear without one, while the overrun and reserved bits must read 0. Every
table command must finish within 64 ``clk`` plus 8 ``pclk`` cycles.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - What it shows
   * - ``workload``
     - Two groups on every slice, of 8 and 3, 7 and 2, 6 and 4, 5 and 1
       members. A window of multicast stores with egress always ready and
       requests always offered, a window of loads while every ``cpl`` link
       offers load completions, then mixed traffic, four fifths loads.
     - ``replica_rate_pct``, ``reduce_rate_pct``, and the latency figures
       with stores among streaming load completions on all four slices. Its
       activity serves for power, and ``traffic_start_ns`` and
       ``traffic_end_ns`` mark the traffic.
   * - ``slice_reduce``
     - Each slice alone in turn: 64 single-member stores with ``rep_ready``
       high only under a replica, single-member loads offered every cycle,
       then stores while the APB master reads and writes targets 5, 6 and 7
       of that slice, then single-member loads and stores offered every
       cycle in blocks of 24 loads and 24 stores, then eight-member loads
       whose completions come back to back for one tag.
     - ``slice_reduce_rate_pct``, the lowest of the eight windows. The 64
       stores must be taken in 64 cycles, and the loads at 98% of the
       combiner's rate (294 of 600 at 8 lanes). Under the commands to
       targets 5 to 7 every offered store must be taken in the cycle it is
       offered, since these targets need no SRAM cycle. The blocks of loads
       and stores must be taken at 392 of 600 at least (below), and
       ``mixed_requests_min`` is the lowest count of the four slices.
   * - ``backpressure``
     - All four slices, whose groups (5, 2 and 1 members) list the same
       member ports. Requests sent at once to the same members, then random
       ready on ``rep`` and ``rsp``, gaps on ``req`` and ``cpl``, answer
       delays up to 40 cycles, long stalls of single links, 5% member errors,
       class 2 and 3 requests and special BF16 lanes. Then short egress
       stalls with requests always offered, and members that stop answering
       until every slice has all 32 entries in use. Last, stores alone to the
       groups of two and one members, always offered, with ``rep_ready``
       high 80% of the time.
     - Flow control on every link, admission under egress stalls, two
       slices sending to one member at once, full tracking tables and their
       live counts, and ``CMB_CLEAR`` for two slices at a time. In the last
       phase no load holds an entry, so admission alone limits the requests,
       and a stall while a request of two members raises the replica
       horizon must still hold the next request back.
   * - ``errors``
     - All four slices with groups of count 0, 9 and 15, groups whose
       ``op`` allows neither class, only stores or only loads, class 2 and 3
       requests, 20% member errors and 12% strays of every kind, then strays
       for free entries, and loads whose lanes hit each reduction rule.
     - Refusals, member errors, strays, the status flags and their clears,
       the invalid flags of ``CMB_STATUS`` and ``CMB_CLEAR``. It also checks
       every APB register, ``pslverr`` for unlisted addresses, read-only
       registers and a command while busy, targets 6 and 7, and read-back of
       every target and of the reserved bits. A group read is started and
       ``TBL_ADDR`` is rewritten to another slice and target while it is
       busy, with ``clk`` slowed 40 times for that command so that the
       rewrite lands before the core side takes it. The read must return
       the group word named at the ``TBL_CMD`` write.
   * - ``same_tag``
     - Four-member loads whose answers come back to back for one tag, first
       on slice 0 alone, then on two, three and four slices at once.
     - Completions for one tag at the combiner every cycle, then every
       second, third and fourth cycle.
   * - ``table_rewrite``
     - One slice, drawn from the seed, with an eight-member and a
       three-member group, stalls of its ``rep`` link of 50 to 300 cycles,
       and three rounds that rewrite every word of both groups in random
       order, with new ports, counts and offsets, during traffic.
     - Every request sees the whole old or the whole new group word, and the
       old or new value of each offset word. At the end all 128 groups of
       every slice are written as one-member groups and get one request
       each, which must be accepted, so every count copy is written and
       used.
   * - ``store_priority``
     - Single-member stores at one a cycle on every slice, and one load or
       one refused request at a time among them, slice after slice.
     - A load result or refusal waits at most 16 cycles more behind stores
       than the same request on an idle slice, measured in the same run.
       Then ``rsp`` is not ready in every fourth cycle, and then refusals
       arrive at one a cycle, and a waiting load result or refusal must
       still leave (within 300 cycles, where the unbounded wait that the
       interface chapter rules out would hold it for good).
   * - ``core_reset``
     - All four slices, slices 0 and 1 with answer delays of 20 to 120
       cycles, slices 2 and 3 with loads on their way to the combiner.
       ``rst_n`` in mid-traffic, then again during a group write, while the
       members keep answering. Last, eight pulses of ``rst_n`` on each slice
       in turn, each shorter than a ``clk`` period, while that slice alone
       streams single-member loads. Each pulse follows a load completion
       taken on ``cpl{k}`` by zero or one cycle, alternately.
     - Quiet links in reset, requests refused until their group is written
       again, old completions dropped and flagged as strays, offsets kept,
       ``busy`` and ``core_reset`` in reset, a command refused while busy,
       ``abandoned`` and its clear, a word read back whole, ``CMB_STATUS`` 0
       in reset. A request, a completion and an APB access are offered in
       the first cycle after each release. Each pulse must reset the core
       like a long reset: no requester completion for a request from before
       it, and ``TBL_STATUS`` back to 0. The run checks that a load whose
       member completion had been taken was lost at every pulse.
   * - ``apb_reset``
     - Slices 0 and 2 in traffic. ``presetn`` in mid-traffic, during a group
       write, and during a status read.
     - Traffic goes on, registers return to their defaults, the interrupted
       write leaves the whole old or whole new word and the engine uses it,
       the read's answer is discarded, and an APB access, a request and a
       completion are offered in the first cycle after the release.
   * - ``rsp_stage``
     - All four slices with groups of 1 and 3 members, and requester tags
       that are never used twice. Stores with ``rep`` and ``rsp`` ready
       held high for 1,000 cycles, then stores among loads. Single-member
       stores offered every cycle and answered two cycles after their
       replica. Then ``rsp`` ready at random half the time, low in every
       second cycle, ready 85% of the time, and in bursts of 1 to 16 cycles
       low and high, under stores, loads and refusals. Last the same mixed
       traffic twice, each time after a core reset and the same group
       writes and from the same random state, once with every ignored
       input bit at 0 and once with those bits all zero, all one, random or
       a walking one in turn. Then loads and stores offered every cycle with
       fresh tags again: ``rst_n`` after 40 cycles of ``rsp`` stall on every
       slice, and again with ``rsp`` ready half the time, which goes on
       toggling in the reset. ``presetn`` with ``rsp`` stalled from before
       the reset until its middle, and again with ``rsp`` ready half the
       time.
     - Store latency of each slice without stalls: exactly 3 cycles on
       slices 0 and 2 and exactly 4 on slices 1 and 3, whose completions
       pass the top's skid stage (top chapter, Requester completion stages),
       checked at the end of the run. First-replica latency of each slice.
       Every ``rsp{k}`` carries a completion in each of 500 cycles while its
       slice is offered one request and one member completion a cycle.
       Under the ready patterns every request gets exactly one requester
       completion, and a repeated one cannot match a newer request, since
       tags are fresh. Order is not checked, because completions of
       different requests leave in any order, and the run only counts the
       stores that overtook one that finished earlier. The ports of every
       slice must be the same in each of the 1,400 cycles of the two passes,
       and every ignored bit must have taken both values on every ``req``
       and ``cpl`` link. At the stalled core reset at least three requester
       completions were due on every slice, and they are lost with no
       completion, nor does any other completion of a request from before
       the reset leave afterwards. Requests are refused until the groups are
       written again, and each slice then completes at least 50 in 300
       cycles. During each APB reset every link of the slices in traffic
       carries transfers, and held requester completions are neither
       dropped nor changed. A request, a completion and an APB access are
       offered in the first cycle after every reset.

``backpressure`` also runs with a second seed. With ``rsp_stage`` (seed 11)
the design files of the top and of both partitions list eleven runs, so the
first late change can add its own and stay within the twelve that the
sign-off allows. The resets of ``rsp_stage`` can also be run alone as
``+test=stage_reset``, which the fault cases below use, but that run is not
in the design files. Directed tests are spread
over all four slices, because each slice is a separate instance, and groups
are drawn from the seed.

Partition links
---------------

``make bench`` builds the bench with ``MCE_LINK_MONITOR`` defined, which adds
a monitor of the links between the slices and the combiner, written from the
partition ports of the interface chapter. It reads the ports of ``u_slice0``
to ``u_slice3`` and ``u_combiner`` by hierarchical name. The sign-off's bench
check holds a bench to the ports of the top and also runs it on netlists, so
it builds the bench without the monitor.

The monitor watches ``cmb`` and ``res`` of every slice and ``ld{k}`` and
``res`` of the combiner in every cycle outside a core reset. On each of them
a lower beat must be followed in the next cycle by its upper beat, with the
same entry, marks, status and (on ``res``) slice, and an upper beat must
never come without its lower beat. In a 16-lane build every beat is a whole
completion with the upper bit low. Each completion on ``cmb`` uses a credit,
so a slice may have at most 8 completions for which no credit has come back
on ``cmb_credit``, and the combiner may hold at most 8 completions of a slice,
counted on ``ld{k}`` against the pulses of ``ld{k}_credit``. The top's
register stages must show on ``ld{k}``, ``cmb_credit`` and the ``res`` of
each slice exactly what the other side showed one cycle before, with the
``res_valid`` of slice k following ``res_slice``.

The two beats of a completion on ``cmb`` together must carry the data of the
member completion that the slice counted for that entry, in the order in
which the slice took them, with ``first`` on the first, ``last`` on the last
and the merged status on the last. A result at a slice must carry the
bench's own sum for its entry. The value of ``res_status`` is not checked,
because the interface chapter does not give it. The reduce rates are still
counted at the ``cpl`` ports, one per completion, so the monitor changes no
figure. At the end of a run it prints how many completions it saw on each
link and how many it checked against data.

``tests/cases/link_monitor_faults.sh`` changes one port connection in a copy
of the top, builds the bench on it and runs ``workload`` with seed 1. Each
case must fail first on the check named below. On the RTL with two-beat links
all four were caught, and the eleven runs of ``make bench`` passed with the
monitor.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``ld2_upper`` of the combiner tied low
     - two lower beats in a row on ``ld2``
   * - ``res_upper`` of slice 1 tied high
     - an upper beat without its lower beat at slice 1
   * - bit 0 of ``cmb_data`` flipped at the input of slice 0's link stage
     - ``ld0`` not showing what ``cmb`` of slice 0 showed a cycle before
   * - ``cmb_credit`` of slice 3 tied high
     - a credit with no completion outstanding on slice 3

Figures
-------

.. list-table::
   :header-rows: 1

   * - FIGURE
     - Measured as
     - Bound
   * - ``replica_rate_pct``
     - store replicas on the four ``rep`` links over 1,000 cycles, as a
       percentage of four a cycle
     - at least 98
   * - ``reduce_rate_pct``
     - load completions taken on the four ``cpl`` links over 1,000 cycles,
       as a percentage of one a cycle
     - 49 to 51
   * - ``slice_reduce_rate_pct``
     - the same on each slice alone, the lowest of the eight windows (two a
       slice)
     - 49 to 51
   * - ``first_replica_cycles``
     - longest time from acceptance to first replica, over every request of a
       run whose egress is always ready
     - at most 5
   * - ``store_completion_cycles``
     - longest time from the last member completion of a store to its
       requester completion, over every store of a run whose ``rsp`` is
       always ready
     - at most 4
   * - ``rsp_rate_pct``
     - requester completions on the ``rsp`` port with the fewest, over 500
       cycles of single-member stores at one a cycle with ``rsp`` ready
       high, as a percentage of one a cycle (``rsp_stage``)
     - 100
   * - ``store_completion_max_slice{k}``, ``store_completion_min_slice{k}``
     - longest and shortest store latency on slice k in the 1,000 cycles of
       ``rsp_stage`` without stalls
     - exactly 3 for slices 0 and 2, exactly 4 for slices 1 and 3
   * - ``first_replica_max_slice{k}``, ``first_replica_min_slice{k}``
     - longest and shortest first-replica latency on slice k in the same
       window
     - at most 5
   * - ``store_drain_max_slice{k}``
     - longest store latency on slice k with ``rsp{k}_ready`` low in the 8
       cycles before the last member completion and high from then on,
       printed by every run that has such a store
     - 5 for slices 0 and 2, 7 for slices 1 and 3
   * - ``mixed_requests_min``
     - single-member requests taken in 600 cycles of blocks of 24 loads and
       24 stores, the lowest of the four slices (``slice_reduce``)
     - at least 392 at 8 lanes

The reduce bounds follow the combiner's lanes (``LANES`` in
``tb/mce_bench_pkg.sv``, 8 of the word's 16): 98% of the combiner's peak of
one completion every two cycles, and no more than that peak plus one point,
since a higher rate would mean that a half was skipped. At 16 lanes the
bounds are 98 to 101. A run fails when a rate or latency misses its bound.
Runs whose egress or
``rsp`` is not always ready leave out the latency figures, although they
check the bounds as stated above.

Results
-------

The bench was run on the RTL of commit 2871f93, which holds the skid stages
and constant header bits of commit 1e619ff and the combiner at 8 lanes, with
``make bench BENCH_DIR=build/h_tb2 BENCH_JOBS=4``. All eleven runs passed.
Times are the simulator's wall-clock seconds for each run, four runs at a
time, 24.5 s together against the 40 s that the sign-off allows.
``table_rewrite`` takes most of it, because it sends 1,024 table writes
through the APB registers. Cycles are those of the last line that a run
printed. The sign-off's own bench check has not been run on this bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Time
     - Result
     - Figures
   * - ``+test=workload +seed=1``
     - 11,615
     - 0.78 s
     - pass
     - ``replica_rate_pct`` 100.00, ``reduce_rate_pct`` 50.00,
       ``first_replica_cycles`` 4, ``store_completion_cycles`` 4
   * - ``+test=slice_reduce +seed=2``
     - 24,305
     - 1.77 s
     - pass
     - ``slice_reduce_rate_pct`` 50.00, ``mixed_requests_min`` 512,
       ``store_completion_cycles`` 4
   * - ``+test=backpressure +seed=3``
     - 22,479
     - 1.32 s
     - pass
     - ``store_drain_max_slice{k}`` 3, 4, 3, 4
   * - ``+test=errors +seed=4``
     - 42,219
     - 2.42 s
     - pass
     - ``store_drain_max_slice{k}`` 3, 4, 3, 4
   * - ``+test=same_tag +seed=5``
     - 5,481
     - 0.37 s
     - pass
     - ``first_replica_cycles`` 4
   * - ``+test=table_rewrite +seed=6``
     - 343,033
     - 13.30 s
     - pass
     - ``store_drain_max_slice2`` 3
   * - ``+test=rsp_stage +seed=11``
     - 19,300
     - 1.88 s
     - pass
     - ``rsp_rate_pct`` 100.00, ``store_completion_max_slice{k}`` and
       ``store_completion_min_slice{k}`` 3, 4, 3, 4,
       ``first_replica_max_slice{k}`` and ``first_replica_min_slice{k}`` 4
       on every slice, ``store_drain_max_slice{k}`` 5, 7, 5, 6
   * - ``+test=store_priority +seed=7``
     - 4,165
     - 0.46 s
     - pass
     - ``first_replica_cycles`` 4, ``store_drain_max_slice{k}`` 4, 5, 4, 4
   * - ``+test=core_reset +seed=8``
     - 8,942
     - 0.59 s
     - pass
     - ``store_drain_max_slice{k}`` 3, 4, 3, 4
   * - ``+test=apb_reset +seed=9``
     - 3,996
     - 0.42 s
     - pass
     - ``store_drain_max_slice0`` 3, ``store_drain_max_slice2`` 4
   * - ``+test=backpressure +seed=10``
     - 22,814
     - 1.14 s
     - pass
     - ``store_drain_max_slice{k}`` 3, 4, 3, 4

``rsp_stage``, ``slice_reduce`` and ``backpressure`` also passed with seeds
1 to 10, 12, 21 and 22, and ``stage_reset`` alone with seed 12. Over those
seeds a store after an ``rsp`` stall took at most 5 cycles on slices 0 and 2
and at most 7 on slices 1 and 3, so the bound of 7 is reached. Without
stalls every store took exactly 3 cycles on slices 0 and 2 and exactly 4 on
slices 1 and 3. The blocks of loads and stores of ``slice_reduce`` were
taken at 511 to 535 of 600 on the four slices, against the bound of 392. In
``store_priority`` a load result or refusal waited at most 9 cycles more
among stores than on an idle slice, and at most 29 cycles in all behind
``rsp`` stalls or refusals.

The following figures are from the bench and RTL of commit 7da48b8, before
the stages, and were not run again. The bench with ``LANES`` = 16 in the
package and in the combiner passed all ten runs of that time, with both
reduce rates at 100.00. With ``LANES`` = 8 in the package and 16 in the
combiner, ``workload`` and ``slice_reduce`` fail, both rates being above the
8-lane peak. At 16 lanes the bound on the blocks of loads and stores is 588,
and the 16-lane RTL took them at 587 to 588 of 600 over seeds 2 to 7, so a
16-lane build may miss it.

At 8 lanes the sign-off's coverage check on these runs gave 100% of the RTL
lines (844) and 98.3% of its branches (342 of 348). What is left is the
loop forward of the lane adder (``use_newest``, three branches), which no
operation takes at 8 lanes because the halves of one completion never match,
the ``test_mode`` bypass of the reset retime and synchronizer, and one
branch of the slice's table bus that a complete burst never takes. The
16-lane build gave 98.9% of lines and 98.5% of branches, leaving the
eight-lane mode instead of the loop forward. At 8 lanes the mutant check
(``--only design,bench,mutants -j 4``) caught 27 of 30 mutants drawn over
all modules and 19 of 20 in control logic, one of each proved equivalent.
Its survivors were bit 1 of ``s0_replicas`` in slice 1's admission held at
0 (below), the link reset, the link clock gate's test enable and the open
of a tracking entry, the last three of the kinds described below. The
figures that follow are from the 16-lane build. Of the mutants,
27 of 30 drawn over all modules and 17 of 20 in control logic were caught
by the first bench, and 28 of 30 and 18 of 20 by the bench with the slice
checks below (one of each draw proved equivalent). The third survivor
below, the shorter load-result queue, is now caught by the ``backpressure``
runs; the other four still survive. The five survivors of the first bench
are these.

* The test enable of one link's clock gate held low. It shows only with
  ``scan_en`` high, which the functional runs never drive.
* The reset of the ``ld_valid`` register of slice 2's link. Its input,
  ``cmb_valid``, is itself low while the slice is in reset, and a
  completion that it passes in the cycle in which the link enters reset
  before the partitions is cleared by the reset that follows.
* One place less in slice 3's load-result queue. With ``rsp{k}_ready``
  high the queue stays below the lowered limit in every pattern that the
  runs drive, including blocks of stores that overtake load results. It
  holds one result less during an ``rsp`` stall, and the interface chapter
  gives no depth for that.
* The clock enable of place 7 of the combiner's buffer for slice 0, on
  whenever the write pointer is at place 7. That place is reloaded with
  wrong data only when the buffer is full with its oldest completion in
  place 7. The round-robin pick serves a waiting slice at least every
  fourth cycle, while a credit passes several register stages on its way
  back to the slice, and no run fills the buffer.
* The open of tracking entry 7 of slice 3 giving way to a count in the same
  cycle. A count needs the entry live with slots still awaited, and an
  entry is opened only when it is free, so the two never meet.

The slice's own draw (``signoff run signoff/mce_slice.toml``) first
caught 24 of 30 mutants and 16 of 20 in control logic. The bench then got
these checks, and catches 30 of 30 and 19 of 20 of that draw; the top's
draw went to 28 of 30 and 18 of 20.

* In every run, a request that follows one of N members must be taken N or
  more cycles after it, and no two load results leave in a row while a
  refusal waits (the slice chapter has them alternate).
* ``table_rewrite`` gives every group of every slice a count of one, two
  and a refused count in turn, each with two requests back to back. Behind
  one member or a refused count the second request must be taken on the
  next cycle. The run now takes 343,000 cycles.
* ``errors`` writes index 0 of the group table and of each offset bank,
  then every index with one address bit set, and reads index 0 back.
* ``backpressure`` fills the load-result queue behind an ``rsp`` stall with
  its head at every place in turn, and sends loads at one a cycle with
  ``rsp_ready`` high a quarter of the time.
* ``slice_reduce`` holds ``rep_ready`` high only while a replica is
  offered, and 64 single-member requests must still be taken at one a cycle
  (stores since the combiner has 8 lanes, loads before).

The control survivor holds a table request back one edge less while the
SRAM is busy. The request then sees the same group word and count a cycle
earlier, and the interface chapter fixes no ``req_ready`` timing, so no
port can show it.

The ``s0_replicas`` mutant holds bit 1 at 0 only in the test that decides
whether a request raises the replica horizon, so a request of two members
leaves the horizon as it was. With ``rep_ready`` always high this changes
nothing, because the next request waits behind the group select and 3 + 2
is the admission limit itself. After a stall the true horizon is above 5
and the mutant takes the next request up to two cycles early. The earlier
phases of ``backpressure`` mix loads in, and they reached that case with 16
lanes but not with 8 (which limit holds those requests back at 8 lanes was
not traced). The last phase of ``backpressure``
(stores alone to groups of two and one members under short egress stalls)
reaches it. ``tests/cases/admit_mutant.sh`` builds the bench on a copy of
the RTL with the change in ``u_slice1`` alone and runs ``backpressure``
with seeds 3 and 10: both fail on the first-replica bound of slice 1 (116
failures with seed 3 when every failure is counted), and both pass on the
RTL as it is.

Short core resets
-----------------

The sign-off's mutant check on the RTL of commit 275ea30, with the bench
as it was, left two survivors, both of the kinds above. One is again the
reset of ``ld_valid`` in slice 2's link. A core reset of two cycles or more
clears that register as described above. A pulse of ``rst_n`` that no
rising edge of ``clk`` sees low is different, because the first
synchronizer stage still catches it and the core is then in reset for
exactly one cycle. The slices, the combiner and the link stages are reset
at one edge and run again from the next, and a stage without reset still
shows the beat that it took from the slice at the reset edge. If that was
the lower beat of a load completion, the combiner takes it as a new completion and returns a result
for an entry that the reset has freed, and the slice sends a requester
completion that no request owes. The interface chapter gives ``rst_n`` no
minimum width, so ``core_reset`` now ends with such pulses (Runs above).

The other survivor opens tracking entry 28 of slice 3 and lets a count in
the same cycle write over the new mask. The sign-off's mutant changes only
that case, in which an open and a counted completion for the same entry
fall in one cycle. A count needs the entry live. An entry is opened three
edges after it was allocated, which needs it free, and it is not live
before that open, so the two never meet and no port can show the change.

Both were planted by hand in copies of the RTL, and the bench was built on
each without the link monitor, as the sign-off builds it.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - ``ld_valid`` of ``u_link2`` without reset
     - ``core_reset`` fails on a requester completion of slice 2 that no
       request owes, and the other ten runs pass. Before the pulses were
       added, all eleven passed.
   * - ``ld_valid`` without reset in one link at a time, ``core_reset``
       with seeds 1 to 8, 12 and 13
     - All 40 runs fail, each on a requester completion that no request
       owes. With every link as it is, all ten pass.
   * - Entry 28 of slice 3 never loads its mask when it opens
     - Nine runs fail, on the stray flag of slice 3, a missed store bound
       or a request that never completes. ``table_rewrite`` and
       ``apb_reset`` pass.
   * - Entry 28 of slice 3 takes the count over the open in one cycle
       (the sign-off's mutant), and every entry of every slice prints a
       line when the two meet
     - All eleven runs pass, and no line is printed

With the pulses, ``make bench`` on the RTL of commit 275ea30 passed all
eleven runs, 23.4 s together, and ``core_reset`` now takes 20,140 cycles
and 1.07 s. The sign-off's mutant check (``--only mutants -j 4``, 494 s)
then caught 30 of 30 mutants drawn over all modules, one more proved
equivalent, and 19 of 20 in control logic, two more proved equivalent. The
``ld_valid`` mutant is caught by ``core_reset``, and entry 28 of slice 3 is
the only survivor.

Requester completion stages
---------------------------

The checks of the skid stages of slices 1 and 3 were written from the
interface chapter and the top chapter, without reading the stages' RTL, as
two runs, ``rsp_stage`` and ``stage_reset``. They were first run on two
versions of the RTL: that of commit 0037e94, without the stages and with a
16-lane combiner, and that of commit 1e619ff, with the stages and the
combiner at 8 lanes. On 0037e94 ``rsp_stage`` failed at its last check only,
where slices 1 and 3 took 3 cycles instead of 4, and ``stage_reset`` passed.
On 1e619ff both gave the exact store latencies of 3, 4, 3 and 4 cycles on
slices 0 to 3 without stalls, ``rsp_rate_pct`` 100.00, equal transcripts and
every ignored bit in both values. They failed on the bound of 5 cycles that
the interface chapter then gave every slice for a store after an ``rsp``
stall: slices 1 and 3 took up to 7, since the stage can hold two more
completions ahead of the store, and at most 5 on slices 0 and 2. The
chapter now gives 7 cycles on slices 1 and 3 and keeps 5 on slices 0 and 2,
and the bench follows it exactly. The two runs were then merged into
``rsp_stage``, whose results on 2871f93 are above. With seed 11 its
stalled core reset found 34 open requests on slice 3, two more than its
entries, as the interface chapter allows.

Two checks were corrected on the way. The bounds on the first replica and on
the store completion were checked in every cycle only after that cycle's
transfers had been taken off, so each allowed one cycle more than stated
(the figures at the end of a run without stalls still held the stated
bound). They now fail in the cycle in which the request is late. No older
run fails on them on either version, nor do ``backpressure``, ``core_reset``
and ``errors`` with seeds 21 to 26 on 0037e94.

Each new check was seen to fail on a bad input. ``tests/cases/bench_faults.sh``
builds the bench around ``tests/cases/bench_faults_top.sv``, which wraps the
top under test and puts one fault at its ports, and runs each case. On
0037e94 all twelve were caught by the check named below. On 1e619ff nine
were, and the three cases that act late in their run stopped first on the
old bound of 5 cycles. On 2871f93, with the bench as it is now, all twelve
were caught by the check named below (the script was run with its output
folder moved to a free one). Cases 8, 9 and 12 run the resets of
``rsp_stage`` alone (``+test=stage_reset +seed=12``).

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``rsp1`` ``slice`` bit set, ``rep2`` ``status`` bit set
     - the fixed header bits
   * - a ``cpl0`` load completion held one cycle when its ``group`` bit 0 is
       set, a ``req3`` request held one cycle when its ``status`` bit 0 is
       set, both in every second cycle
     - the transcripts of ``rsp_stage``
   * - ``rsp2`` closed in every eighth cycle
     - ``rsp_rate_pct`` (437 of 500)
   * - one load result on ``rsp0`` taken from the top and never shown
     - the entry that slice 0 gave again while the bench still waited
   * - the 200th ``rsp1`` completion shown twice
     - the completion that no request owes
   * - the last ``rsp1`` completion before a core reset shown again after it
     - the completion that no request owes
   * - ``req0`` and ``cpl0`` closed while ``presetn`` is low
     - the link count in the APB reset
   * - ``rep0`` closed for two cycles in every 32
     - the first-replica bound, in ``store_priority``
   * - ``rsp0`` closed for two cycles in every 32
     - the store bound of 4 cycles
   * - a third place, without reset, in front of ``rsp3``
     - 35 open requests on slice 3 (1e619ff), or ``rsp3_valid`` in the core
       reset (0037e94)

The fault at the ``cpl0`` ``group`` bit is also caught by ``rsp_rate_pct``
when it acts on stores, so the case acts on loads alone.

Checks of the netlists and layouts
----------------------------------

The sign-off command does not trace scan chains, simulate four states after
reset, time the hierarchy flat, or measure every target. Four scripts of
the project's own do that, each seen to fail on a bad input (the records
under ``runs/`` hold those runs):

* ``make scan-shift-LEVEL`` traces every chain of a level's final netlist
  and shifts an alternating and a random sequence through it in Verilator,
  checking length and inversion parity (``runs/scan_shift.rst``).
* ``make xcheck`` simulates the three final netlists in Icarus with every
  input known, and fails on any control output that reads X or Z after
  reset (``runs/xcheck.rst``). The first runs, on placed netlists, read
  ``scan_out[0]`` to ``scan_out[5]`` unknown, since a chain may end on a flop
  without reset. The top's ECO stage gates every ``scan_out`` port with
  ``test_mode`` for that; it has not run yet.
* ``make flat-timing`` times ``mce_top`` flat from each level's final
  netlist and parasitics as sign-off writes them, at SS and FF in both modes
  (``runs/flat_timing.rst``).
* ``make measure`` measures the targets that the command does not take:
  utilization, the top's outline and channels, the SLVT share, the SRAMs and
  cells as placed, and, from the sign-off reports, IR drop and clock figures
  (``runs/measure.rst``).

Coverage and RTL freeze
-----------------------

Coverage is part of CI (``signoff run signoff/mce_top.toml --only
lock,design,bench,coverage,mutants``) from the RTL freeze on, at commit
a9e44e2 with 16 lanes: 98.9% of lines and 98.5% of branches over the ten
runs, against 90%, with no exclusion.

Choices where the interface chapter is silent
---------------------------------------------

* A member completion with a non-zero status still adds its data to the sum,
  since the chapter gives the data of a load as the sum of the members' data.
* The invalid flag is required only for an add that gives the canonical NaN.
  For a single-member load whose data holds a NaN, either value is accepted.
* The replicas of a request must follow on consecutive cycles when
  ``rep{k}_ready`` is high in that cycle and the one before.
* After a core reset, ``busy`` is required only while a command is open.
* Single-member stores are accepted at one a cycle also while a command to
  targets 5, 6 or 7 runs, because those commands use no SRAM cycle. A
  command to the group table or an offset bank may hold admission.
* The interface chapter gives no rate for a mix of single-member loads and
  stores, so the bound on the blocks of 24 loads and 24 stores in
  ``slice_reduce`` is derived from the rates that it does give. A slice
  alone gets every turn of the combiner's round-robin pick, and the combiner
  takes one load completion every two cycles at 8 lanes, so a steady stream
  of single-member loads is taken at one every two cycles (interface
  chapter, Requests and replicas). Admission takes single-member stores at
  one a cycle (slice chapter, Admission). A block of 24 loads then takes 48
  cycles and a block of 24 stores 24, which is 48 requests in 72 cycles, or
  400 in 600. The bench requires 98% of that, as for its other rates: 392
  of 600. A window that starts at the start of a block of loads and ends at
  the end of one sees 8 requests fewer than the average, which the 2%
  covers. At 16 lanes the same reckoning gives 588. At one request a cycle
  the loads of this mix would need the 8-lane combiner's full rate, so every
  cycle in which it waits is lost, and the mix is taken well below one a
  cycle.
* Behind the skid stage of slices 1 and 3, which holds two completions, a
  load result counts as sent in a row while a refusal waited only when the
  refusal was queued before the transfer three places ahead of it, since
  the slice may have passed the two results to the stage before.
* The interface chapter gives ``rst_n`` no minimum width, so a pulse that
  no rising edge of ``clk`` sees low is taken as a core reset. What the
  engine takes at the first three edges after the fall may be lost, and
  from the fourth edge on it must behave as after any core reset. In those
  four edges the links are not checked for quiet or for held offers.
* ``clk`` and ``pclk`` are asynchronous, and ``pclk`` is at least four
  times slower than ``clk`` (interface chapter, Top-level ports). The
  ``errors`` run slows ``clk`` 40 times for one command, so that ``pclk`` is
  then faster than ``clk``, outside that limit, only to check that the
  command keeps the ``TBL_ADDR`` of its ``TBL_CMD`` write; it checks none of
  the figures that depend on the ratio.
