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
     - bench ``backpressure`` (all slices send to the same member ports at once) and ``errors`` (strays of every kind dropped and flagged); unit bench of the completion side
   * - R2
     - One slice streams single-member loads. With four result places, results
       run at 0.4 a cycle and replicas fall to 40%.
     - serious
     - The load-result queue is as deep as its loop plus one, with data, entry
       and status only.
     - bench ``slice_reduce``: ``slice_reduce_rate_pct`` 100 with 12 places; the completion side's unit bench measured 92.3% with the combiner one cycle slower
   * - R3
     - Four load results hold every place, and a store's last completion waits
       about 8 cycles for ``rsp``.
     - serious
     - Store completions have their own register with first priority on
       ``rsp`` and pass load completions that wait for a credit or a place.
     - bench ``workload`` (``store_completion_cycles`` 3 with every slice streaming load completions) and ``store_priority``
   * - R4
     - An eight-member request reads its first offset row, egress stalls, and a
       table write changes slot 5 before the second read.
     - serious
     - Every request reads its rows at fixed edges 1 and 2 and keeps both; the
       table controller takes only SRAM cycles that no request reads.
     - bench ``table_rewrite`` (every word of two groups rewritten during egress stalls of 50 to 300 cycles)
   * - R5
     - With loads in the workload, the combiner's one completion a cycle caps
       replicas below 98%.
     - moderate
     - ``replica_rate_pct`` is measured in a store window; reduction has its
       own figures.
     - bench ``workload``: ``replica_rate_pct`` in its store window, ``reduce_rate_pct`` in its load window
   * - R6
     - Request B, accepted one cycle after an eight-member request A, sends
       its first replica 11 cycles after acceptance.
     - serious
     - Strict admission with each group's count kept in registers; a core
       reset clears the copies.
     - ``first_replica_cycles`` at most 5 in every bench run with egress always ready, the bound checked for every request in ``backpressure``; request unit bench (a request behind N members accepted N cycles later)
   * - R7
     - Under the first late change, a request whose members are all retired
       would wait for completions that never come.
     - serious
     - Both offset rows are read before the first replica, and the refusal
       path completes a request without replicas.
     - bench ``errors`` (refused requests complete with status 2 and no replica); the late change itself is not built yet
   * - R8
     - A core reset alone replays a half-written table command, or a command
       given during a core reset reads as done but never runs.
     - serious
     - Both ends of each handshake reset when either domain is in reset; busy
       stays set during a core reset; an abandoned command is flagged.
     - bench ``core_reset`` and ``apb_reset``, each with an access in the first cycle after the release; top unit bench (each reset alone at many points of a command)
   * - R9
     - With ``scan_en`` and ``test_mode`` held at 1 in the flow, gated
       registers and scan links get no hold repair.
     - moderate
     - The flow's SDC leaves both free; only the sign-off modes hold them.
     - the flow's SDC leaves both controls free and the placement runs report hold at FF; the slice's full sign-off run judges hold in ``shift`` at FF: -4.5 ps on 24 scan links, listed in the pending list (runs/route_partitions.rst)
   * - R10
     - The vertical cut at the east column's west edge needs 107% of its
       tracks with a parallel table bus.
     - serious
     - Serial table bus; die height set so the cut is at most 75% full.
     - the top's global route: 2,365 crossings on 3,579 tracks, 66% (runs/mce_top_place.rst, ``scripts/top_cut.py``)
   * - R11
     - A combiner at the south end of the centre column puts 664 crossing wires
       on 440 reserved tracks.
     - serious
     - The combiner is centred on the middle channel.
     - the same global route: the middle channel is 92% full and the east slices' bands 51% and 55%
   * - R12
     - At 0.13 um2 a cell, the scan flops alone fill the planned cell area, and
       the SRAMs need hold buffers at their pins.
     - moderate
     - Sizes recomputed with 0.3645 um2 a scan flop; room for hold buffers at
       the pin channels; sizes redone after synthesis.
     - first synthesis and placement of each partition (floorplan chapter, runs/): the slice is 152.7 x 101.8 um at 44%
   * - R13
     - A clock pin on the edge nearest the centre column suits only one slice
       column.
     - moderate
     - Each slice's clock pin is at the middle of its south edge.
     - ``scripts/check_floorplan.py`` holds the clock pin to the middle of the south edge; the top's first clock tree stage balances every slice's registers to within 1.1 to 16.2 ps of the mean of the top's own registers at SS (runs/top_route.rst), though the top's own registers spread over 261 ps there
   * - S1
     - Three slices stream load completions, each for one tag, so one tag
       recurs every third cycle. Its read at edge 3 misses the write of the sum
       made from the read at edge 0, and two forward paths cannot cover it.
     - serious
     - Built with three forwards: the newest sum inside the loop, the sum register (distance 2) and the result register (distance 3) into the partial register at edge 1, outside the loop. The combiner chapter lists the pipeline edge by edge.
     - bench ``same_tag`` (one tag every cycle, then every second, third and fourth cycle); combiner unit bench (distances 1 to 4, each failing without its forward); ``pipeline_no_forward_result`` in ``make model``
   * - S2
     - After a core reset alone, an old member completion matches the entry,
       slot and slice of a new request.
     - serious
     - Already handled: a core reset disables every group, so no entry is allocated until software writes a group, and the interface chapter requires software to wait the fabric's longest completion time first. Old completions are dropped as strays.
     - bench ``core_reset`` (members keep answering across the reset; old completions must be dropped and flagged); ``messages_no_wait`` and ``messages_no_disable`` in ``make model``
   * - S3
     - A store's last completion is accepted behind a load completion that
       waits for a combiner credit, and misses the four-cycle bound.
     - serious
     - ``cpl_ready`` is raised only while a combiner credit, a load-result place and a store place are held for every completion accepted but not yet classified, and for the next one, so no accepted completion waits.
     - bench ``workload``; ``pipeline_no_reserve_next`` and ``pipeline_no_reserve_next_stores`` in ``make model``; completion-side unit bench with slow credit return
   * - S4
     - An APB reset alone in the middle of a serial table command leaves the
       slice waiting for beats, so later commands are misaligned.
     - serious
     - The core-side table sequencer is reset by the core reset only. It finishes a command already on the bus and discards the answer, and ``busy`` reads 1 after the APB reset until it is idle.
     - bench ``apb_reset`` (``presetn`` during a group write and during a status read); top unit bench
   * - S5
     - Single-member stores at one a cycle take ``rsp`` every cycle through
       their priority, and a load result never leaves.
     - serious
     - A load result or refusal that has waited 6 cycles makes the ingress skip a cycle, which frees a turn on ``rsp``; after 10 cycles ``cpl_ready`` stays low until it has left, because skipped cycles alone are lost when ``rsp_ready`` stalls.
     - bench ``store_priority`` (stores at one a cycle with a waiting load or refusal, then ``rsp`` stalls every fourth cycle); ``pipeline_no_skip`` and ``pipeline_starved`` in ``make model``
