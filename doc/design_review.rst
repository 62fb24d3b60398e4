Design review
=============

The plan was reviewed before design work, in independent passes that saw only
the requirements and the plan. A second review of the plan and the
requirements added cases S1 to S5. Each row gives the failing case, its
severity, the fix, and the test or run that covers it. Bench runs are named as
in the verification chapter; a run named here fails without the fix unless the
row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slices 0 and 1 both send entry 3, slot 0 to member port 40. The two
       completions are identical, so the fabric cannot steer them and one entry
       counts twice.
     - serious
     - Header bits 48:47 carry ``slice`` on replicas and member completions,
       ``slice_id`` is tied at the top, and a completion that matches nothing
       is dropped and flagged.
     - COVER_R1
   * - R2
     - One slice streams single-member loads. With four result places, results
       run at 0.4 a cycle and replicas fall to 40%.
     - serious
     - The load-result queue is as deep as its loop plus one, with data, entry
       and status only.
     - COVER_R2
   * - R3
     - Four load results hold every place, and a store's last completion waits
       about 8 cycles for ``rsp``.
     - serious
     - Store completions have their own register with first priority on
       ``rsp`` and pass load completions that wait for a credit or a place.
     - COVER_R3
   * - R4
     - An eight-member request reads its first offset row, egress stalls, and a
       table write changes slot 5 before the second read.
     - serious
     - Every request reads its rows at fixed edges 1 and 2 and keeps both; the
       table controller takes only SRAM cycles that no request reads.
     - COVER_R4
   * - R5
     - With loads in the workload, the combiner's one completion a cycle caps
       replicas below 98%.
     - moderate
     - ``replica_rate_pct`` is measured in a store window; reduction has its
       own figures.
     - COVER_R5
   * - R6
     - Request B, accepted one cycle after an eight-member request A, sends
       its first replica 11 cycles after acceptance.
     - serious
     - Strict admission with each group's count kept in registers; a core
       reset clears the copies.
     - COVER_R6
   * - R7
     - Under the first late change, a request whose members are all retired
       would wait for completions that never come.
     - serious
     - Both offset rows are read before the first replica, and the refusal
       path completes a request without replicas.
     - COVER_R7
   * - R8
     - A core reset alone replays a half-written table command, or a command
       given during a core reset reads as done but never runs.
     - serious
     - Both ends of each handshake reset when either domain is in reset; busy
       stays set during a core reset; an abandoned command is flagged.
     - COVER_R8
   * - R9
     - With ``scan_en`` and ``test_mode`` held at 1 in the flow, gated
       registers and scan links get no hold repair.
     - moderate
     - The flow's SDC leaves both free; only the sign-off modes hold them.
     - COVER_R9
   * - R10
     - The vertical cut at the east column's west edge needs 107% of its
       tracks with a parallel table bus.
     - serious
     - Serial table bus; die height set so the cut is at most 75% full.
     - COVER_R10
   * - R11
     - A combiner at the south end of the centre column puts 664 crossing wires
       on 440 reserved tracks.
     - serious
     - The combiner is centred on the middle channel.
     - COVER_R11
   * - R12
     - At 0.13 um2 a cell, the scan flops alone fill the planned cell area, and
       the SRAMs need hold buffers at their pins.
     - moderate
     - Sizes recomputed with 0.3645 um2 a scan flop; room for hold buffers at
       the pin channels; sizes redone after synthesis.
     - COVER_R12
   * - R13
     - A clock pin on the edge nearest the centre column suits only one slice
       column.
     - moderate
     - Each slice's clock pin is at the middle of its south edge.
     - COVER_R13
   * - S1
     - Three slices stream load completions, each for one tag, so one tag
       recurs every third cycle. Its read at edge 3 misses the write of the sum
       made from the read at edge 0, and two forward paths cannot cover it.
     - serious
     - COVER_S1_FIX
     - COVER_S1
   * - S2
     - After a core reset alone, an old member completion matches the entry,
       slot and slice of a new request.
     - serious
     - COVER_S2_FIX
     - COVER_S2
   * - S3
     - A store's last completion is accepted behind a load completion that
       waits for a combiner credit, and misses the four-cycle bound.
     - serious
     - COVER_S3_FIX
     - COVER_S3
   * - S4
     - An APB reset alone in the middle of a serial table command leaves the
       slice waiting for beats, so later commands are misaligned.
     - serious
     - COVER_S4_FIX
     - COVER_S4
   * - S5
     - Single-member stores at one a cycle take ``rsp`` every cycle through
       their priority, and a load result never leaves.
     - serious
     - COVER_S5_FIX
     - COVER_S5
