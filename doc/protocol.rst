Request and completion protocol
===============================

A request opens a tracking entry, sends one replica per member and waits for
one completion from each. Completions come back in any order, load data goes
through the combiner, and the entry is freed when the requester completion
has left. Entries, slots, combiner credits, load-result places and store
places are all reused, and members may still be answering after a core
reset. We checked this protocol with two Murphi models before the RTL was
complete, and the RTL follows their results.

``make model`` runs both with rumur (the apt package ``rumur``, listed in
``murphi/packages.txt``). It generates each verifier, compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads, and it fails on any error or on a
run longer than five minutes. The same target also runs a set of variants,
each with one rule of the design removed or one bound tightened, and requires
each of them to fail. These show that every check can fail and give the
counterexamples below. Everything is built in ``build/h_murphi/``.

Message model
-------------

``murphi/messages.m`` has one rule for each message: a request accepted on
``req``, a member completion, a completion sent before the last core reset,
the combiner taking a load completion from its input buffer, a credit
returned, a requester completion, a group table write and a core reset. A
message that arrives in a state that does not expect it fails an assertion,
for example a result for an entry that is not waiting for one or a first
completion that finds a partial still active.

.. list-table:: Contents
   :header-rows: 1

   * - Part
     - Modelled as
   * - requester
     - one outstanding request per tag, as many tags as entries; it records
       what it expects from the table at acceptance
   * - tracking entry
     - class, tag, expected count, mask of slots counted, sticky error;
       phases open, refusal, store done, load waiting, load done
   * - members
     - answer every replica exactly once, in any order, with any data and
       (slot 0) any status; keep answering across a core reset
   * - combiner
     - input buffer per slice with credits, partial per entry, first and
       last handling, result straight to the slice
   * - result return
     - a load-result place reserved when the last completion is forwarded,
       freed when the result leaves on ``rsp``
   * - stores
     - one store completion register, which the requester completion frees
   * - software
     - writes a group's count (0 disables); after a core reset it writes
       nothing until every completion sent before the reset has arrived

Data is reduced by addition modulo 2. The requester keeps the sum of the data
that its own members sent, and every requester completion must carry exactly
that sum, the right status, and arrive once, after every own member has
answered. ``cpl_ready`` does not depend on the header, so a completion is
taken only while a credit, a result place and the store register are all
free.

.. list-table:: Invariants
   :header-rows: 1

   * - Check
     - Invariant
   * - credits
     - credits held, credits on their way back and buffered completions add
       up to the buffer size
   * - places
     - one load-result place for each load waiting for or holding its result
   * - ownership
     - a slot is counted exactly when its own member has answered; every
       replica that a member holds belongs to an open entry with that slot
       uncounted
   * - requests
     - exactly one entry holds each outstanding request
   * - strays
     - a completion with another slice's number, for a slot that is not
       outstanding, of the wrong class or a duplicate, is never counted
   * - progress
     - an open entry always has a completion still to come, and a waiting
       load always has its last completion in the combiner's buffer

Every rule of the engine takes away a message, so with the progress
invariants no request can wait for ever once the environment stops sending.
Rumur's deadlock check runs as well. We did not use its liveness check,
which took four times as long.

The model leaves out the request pipeline (a request reads its table word at
acceptance, which the fixed read edges of the slice guarantee), member ports
and offsets, the ``op`` bits (a request of a class that the group does not
allow is refused like one to a disabled group), BF16 arithmetic, the order of
requester completions (they may leave in any order), the register stages of
the links, the status flags, the table bus and the first late change. A core
reset happens at most once in each run.

Pipeline model
--------------

``murphi/pipeline.m`` has one rule, the clock edge. Its parameters are the
inputs of that cycle: what arrives on ``cpl`` (nothing, a counted load
completion of a given entry, a store completion that is the last of its
request, or a completion of either class that counts nothing), ``rsp_ready``,
the opening of an entry or a refusal, and whether another slice takes the
combiner's pick. Every register of the slice's completion side, the top's
link stages and the combiner's pipeline is a state variable, written from
the values before the edge.

.. list-table:: Slice, edges from the acceptance on ``cpl``
   :header-rows: 1

   * - Edge
     - Modelled
   * - 0
     - ingress register
   * - 1
     - count update, first and last detection, classified load on ``cmb``,
       classified store
   * - 2
     - store into the ``rsp`` register when no older store waits, else into
       the store queue (4 places); credit count taken down
   * - 3
     - top stage; store completion transferred when ``rsp_ready`` is high

``cpl_ready`` is a register, raised only when a credit, a result place and a
store place are free for the completion in the ingress register, for one
that may be accepted at this edge and for one more. The load-result queue
keeps results in order, and a place counts as free again when its result is
loaded into the ``rsp`` register. Stores go first on ``rsp``, and refusals
and load results take the remaining turns in alternation. Once the load side
has waited 6 cycles, ``cpl_ready`` is dropped for one cycle, but not twice
within three cycles.

.. list-table:: Combiner, edges from the pick
   :header-rows: 1

   * - Edge
     - Modelled
   * - 0
     - pick from the input buffer, partial SRAM read unless first, tag
       compared with the three operations ahead
   * - 1
     - partial register from the SRAM output, from the sum register (the
       operation two ahead) or from the result register (three ahead);
       buffer place released
   * - 2
     - sum register, from the partial register or from the sum register
       itself (the operation one ahead)
   * - 3
     - SRAM write of a sum that is not the last; result register and
       ``res``
   * - 4
     - top stage; result written into the slice's queue

The partial SRAM returns nothing usable for a word that is written at the
edge at which it is read. Each partial carries the index of the newest
completion it contains, so every sum must start from the sum of the
completion just before it, whichever path it came by. A tag recurs at
distances 1, 2, 3 and 4 and beyond, with or without other tags in between.
Assertions catch a credit, result place, store place or buffer place used
twice, and invariants keep the credits and the result places exactly
accounted for, so a leak that would hold ``cpl_ready`` low shows at once. A
store completion carries a counter that starts at its acceptance. It must
leave within the store bound, and it stops being checked once ``rsp_ready``
is low. The load side has a counter of the turns it has lost to stores with
``rsp_ready`` high, in a row for the interface's bound and in all for the
starvation check below.

The model leaves out the BF16 data, statuses, core reset, the eight-lane
combiner and the matching in the count loop, which the message model covers.
Only one slice sends to the combiner; the others appear as picks they take,
at most 3 in a row as the round robin allows. Stores and refusals are
tokens without an entry, and the refusal queue always has a place, which the
allocation's reservation at ``alloc_take`` guarantees.

Sizes and run times
-------------------

The smallest sizes at which requests collide are two entries on one slice
(for credits, places and entry reuse), two members per group (for first and
last on different completions) and two slices (for a completion steered to
the wrong slice). The combiner needs three completions of one tag to chain
its forward paths. The run times are from ``make model`` on 4 threads. The
whole target, with the 19 verifiers generated and compiled one after another,
took 4 minutes 57 seconds, and compiling one verifier takes about 9 seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
   * - ``messages``
     - 1 slice, 3 entries, groups of up to 2 members, 2 credits, 2 result
       places, one core reset
     - 282,911
     - 16 s
   * - ``messages_two_slices``
     - 2 slices, 1 entry each, otherwise as above
     - 328,482
     - 16 s
   * - ``pipeline``
     - loads only, 2 entries, up to 3 members, 3 credits, 2 result places,
       ``rsp_ready`` free, 3 picks by other slices
     - 57,668
     - 4 s
   * - ``pipeline_mixed``
     - stores, refusals and single-member loads, 2 credits, 2 result places,
       ``rsp_ready`` free, store bound 5, load-side bound 9
     - 191,975
     - 11 s
   * - ``pipeline_ready``
     - as mixed with 8 credits and 12 result places, ``rsp_ready`` always
       high, store bound 4, load-side bound 9
     - 31,820
     - 2 s
   * - ``pipeline_hold``
     - as mixed with 1 entry and the hold below, at most 12 lost cycles in
       all
     - 422,869
     - 10 s

Credits and result places are smaller than built (8 and 12) in the
configurations that stall ``rsp``, to keep the state space small. The
``cpl_ready`` rule compares free counts with the same needs at any size, and
the small counts make the stalls reach every limit.

Results
-------

The design as built passes every check above: no credit, place or buffer is
ever over-used, every load result is the sum of exactly its own completions,
every sum starts from the newest partial of its tag, and no request waits for
ever. Two bounds of the interface hold only under a condition that its text
must state, and one needs a change. The variants show what each rule of the
design prevents.

.. list-table:: Rules shown necessary
   :header-rows: 1

   * - Run
     - Rule removed
     - Shortest counterexample
   * - ``messages_no_wait``
     - software waits the longest completion time after a core reset
     - a store request takes entry 2 and its member holds the replica; core
       reset; software writes the group at once; a new store takes entry 2;
       the old member's completion (entry 2, slot 0) arrives and completes
       the new request before its own member has answered
   * - ``messages_no_disable``
     - a core reset disables every group
     - as above, without the write
   * - ``messages_table_count``
     - a completion is checked against the count of its own entry
     - a load opens with count 1; the group is written with count 2; a
       completion for slot 1 of that entry is counted. Lowering the count
       instead drops the last real completion, and the request never ends
   * - ``messages_no_slot_mask``
     - each counted slot is marked
     - a load of 2 members counts slot 0, and a duplicate of slot 0 is then
       counted as the last
   * - ``messages_no_slice_field``
     - completions carry the slice number
     - slices 0 and 1 both have entry 0 slot 0 out; slice 1's completion is
       steered to slice 0 and dropped, and slice 1's request never ends
   * - ``pipeline_no_newest``
     - the sum loop uses its own sum for the operation one ahead
     - two completions of one entry picked on consecutive cycles; the second
       adds to the SRAM word, which does not hold the first sum yet
   * - ``pipeline_no_forward_sum``
     - the partial register takes the sum register (two ahead)
     - two completions of one entry picked two cycles apart
   * - ``pipeline_no_forward_result``
     - the partial register takes the result register (three ahead)
     - two completions of one entry picked three cycles apart; the SRAM is
       read at the edge at which the first sum is written
   * - ``pipeline_no_reserve_next``
     - ``cpl_ready`` also holds room for the completion after the next
     - with 3 credits, load completions are accepted at four edges in a row,
       and the fourth finds no credit; with stores
       (``pipeline_no_reserve_next_stores``) a store place is over-used in
       the same way
   * - ``pipeline_no_skip``
     - the starved load side drops ``cpl_ready`` for a cycle
     - a refusal waits while single-member stores arrive every cycle with
       ``rsp_ready`` high, and loses a tenth turn

Store completion bound
~~~~~~~~~~~~~~~~~~~~~~

With ``rsp_ready`` high at every edge a store completion leaves 3 cycles
after its last member completion was accepted, within the bound of 4. After
a stall of ``rsp`` older stores can still wait in the store queue, and then
the bound is 5 cycles. The model found this case (``pipeline_store_after_stall``):

#. ``rsp_ready`` is low from edge 1; a refusal is loaded into the ``rsp``
   register at edge 2.
#. Store completions, each the last of its request, are accepted at edges 3,
   4, 5 and 6.
#. ``rsp_ready`` is high from edge 7 on.
#. The refusal leaves at edge 7 and the first three stores at edges 8, 9 and
   10. The store accepted at edge 6 leaves at edge 11, 5 cycles after its
   acceptance.

No case takes longer than 5 cycles (``pipeline_mixed``). The interface
chapter (Requester completions) states when the bound of 4 applies: to a
store whose last member completion is accepted after the first edge that is
three or more edges after ``rsp_ready`` was last low and at which no store
completion is owed, with ``rsp_ready`` high from then on; otherwise 5 cycles
on slices 0 and 2 and 7 on slices 1 and 3. The model
checks the bound of 4 in runs with ``rsp_ready`` high at every edge
(``pipeline_ready``) and the bound of 5 in runs with ``rsp_ready`` free
(``pipeline_mixed``); it does not check the edge at which the bound of 4
applies again.

Load-side wait
~~~~~~~~~~~~~~

With ``rsp_ready`` high, a load result or refusal loses at most 9 turns in a
row to stores, against 16 allowed (``pipeline_ready``; a bound of 8 fails).
If ``rsp_ready`` drops now and then, the skipped cycle can be lost, and the
wait has no bound (``pipeline_starved``):

#. A refusal waits on the load side.
#. A single-member store completion is offered in every cycle in which
   ``cpl_ready`` is high.
#. ``rsp_ready`` is low in one cycle of every four.

Every skipped cycle leaves one store fewer, but the next stall leaves one
store in the queue, which takes the freed turn. ``rsp`` then sends stores in
every cycle that it is ready, and the refusal never leaves. The counter
reached 40 lost turns with the pattern still repeating.

The RTL now keeps the skipped cycle and adds a hold: once the load side has
waited 10 cycles, ``cpl_ready`` stays low until its load result or refusal
is loaded into the ``rsp`` output register, and the model's
default is this design. ``pipeline_starved`` takes the hold out again to show
the unbounded wait. With
``rsp_ready`` always high the load side never waits 10 cycles, so the hold
costs nothing there. With any pattern of stalls the load side then loses at
most 12 turns in all (``pipeline_hold``; 11 fails). In the model the hold
is ``HOLD_LIMIT`` 10 with a wait counter that counts to 10.

Decisions
---------

These follow from the models and are the rules that the specification and the
RTL use.

* A completion is counted against the count and the mask of awaited slots
  that its entry took at open, never against the group's current table word.
  A table write during a request then changes nothing for that request.
* The tracking entry keeps one bit for each awaited slot, because a count
  alone takes a duplicate completion as the next one.
* After a core reset every group reads as disabled until software writes it
  again, and software waits the fabric's longest completion time after the
  reset before it does so. Completions that arrive in that time find no open
  entry and are dropped as strays.
* Refusals have their own queue, with a place reserved when the request
  takes its entry, so an open never waits for room.
* ``cpl_ready`` holds room for three completions that are not yet classified
  (in the ingress register, accepted at this edge, accepted at the next).
  Two are not enough.
* The 4-cycle store bound applies to a store whose last member completion
  is accepted after the first edge that is three or more edges after
  ``rsp_ready`` was last low and at which no store completion is owed, with
  ``rsp_ready`` high from then on, and otherwise 5 cycles on slices 0 and 2
  and 7 on slices 1 and 3, with ``rsp_ready`` high from the acceptance on
  (interface chapter, Requester completions).
* The starved load side needs a hold of ``cpl_ready`` (at 10 cycles of
  waiting) as well as the skipped cycle, so that it cannot wait for ever
  when ``rsp_ready`` stalls.
