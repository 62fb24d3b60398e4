# Geislingen-MCE

Geislingen-MCE is the multicast expansion and reduction engine of a 64-port
scale-up GPU switch. Four expansion slices each take multicast loads and
stores from 16 ports, send one translated replica to every member of the
request's group, count the members' completions and return one merged
completion. Load data, sixteen BF16 lanes a completion, is summed by one
shared combiner, which adds eight lanes a cycle and so takes one completion
every two cycles. The top level holds the APB registers, table programming
and the links between the partitions. The target is ASAP7 at 1.06 GHz
(0.943 ns) at the slow corner.

**Not signed off.** No level passes `signoff run`. The design is in its
fourth pass: the top has been replanned so that it can route, and both
partitions are being rebuilt on frozen pins; none of the new layouts has
reached GDS or sign-off yet (Status, below).

![The replanned top, trial placement](runs/mce_top_place.png)

The replanned top on a trial placement (runs/top_replan.rst): the four
slices in grey-blue with their M6 band along the south edge, the combiner in
the north row's centre column, the open area below it with the link and
result stages, and the requester completion stages in the west margin.
`runs/mce_top_congestion.png` is the overflow of its first global-route
iterations. The slice's and combiner's last routed layouts are
`runs/mce_slice_route.png` and `runs/mce_combiner_route.png` (second pass).

## Targets and measured results

Each figure names its run: `signoff` runs by their output folder, flow runs
by their row in runs/README.rst, bench figures by `make bench` on commit
c2a9642. The layout and sign-off figures are from the last full runs, which
are of earlier layouts: the partitions from the flow of 59e0b85 with a
16-lane combiner (`build/signoff/mce_slice`, `build/signoff/mce_combiner`),
the top from its third pass (`build/signoff/mce_top`). Every timing figure
rests on the SRAM views, which are typical-only, so it is an estimate.

| Target | Goal | Measured | Run |
|---|---|---|---|
| replicas on the four egress links, store window | at least 98% | 100% | `signoff --only bench`, workload |
| load completions into the combiner, all slices | at least 49% (8 lanes) | 50% | `make bench` and `signoff --only bench` at 8 lanes, workload |
| load completions, one slice alone | at least 49% (8 lanes) | 50% | same, slice_reduce |
| request to first replica | at most 5 cycles | 4 | every run with egress always ready |
| last store completion to requester completion | at most 4 cycles | 3 on slices 0 and 2, 4 on slices 1 and 3 (their top stage) | `make bench`, rsp_stage, on c2a9642 |
| testbench | runs pass, under 40 s together | 11 of 11 pass, 24.5 s | `make bench` on c2a9642 |
| coverage | 90% lines and branches | 100% and 98.3% | `signoff --only coverage` at 8 lanes; 98.9% and 98.5% with 16 at the freeze (build/so_cov_freeze) |
| mutants, top draw | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 at 8 lanes; 28 of 30, 18 of 20 with 16 at bab2fe6 | `signoff --only mutants` |
| mutants, slice draw | 85%, 70% in control | 30 of 30, 19 of 20 | build/signoff/mce_slice |
| mutants, combiner draw | 85%, 70% in control | 27 of 30 (90%), 19 of 20 | build/signoff/mce_combiner, 16 lanes |
| slice setup at SS after routing | slack 0 | -0.060 ns, 94 endpoints (`req_valid` to the slot ingress clock gates); output `rsp_data[103]` -0.026 ns | build/signoff/mce_slice: **missed** |
| slice hold at FF after routing | slack 0 | -0.0041 ns, 17 scan links | build/signoff/mce_slice: **missed** |
| slice port register skew | within 5% of the period | 52.1 ps at SS (47.15 allowed), 14 registers over | build/signoff/mce_slice: **missed at SS** |
| slice static IR drop | 0.8% | 0.65% | build/signoff/mce_slice |
| slice DRC, routing and LVS | no error beyond a stock block's | clean | build/signoff/mce_slice |
| slice gate-level simulation and equivalence | pass | pass; final equals synthesized | build/signoff/mce_slice |
| slice power | | 31.7 mW on the workload at TT | build/signoff/mce_slice |
| combiner setup at SS after routing | slack 0 | +0.022 ns | build/signoff/mce_combiner |
| combiner hold at FF after routing | slack 0 | -0.0014 ns, 1 scan link | build/signoff/mce_combiner: **missed** |
| combiner static IR drop | 0.8% | 1.07% (VSS), 0.97% (VDD), at a clock buffer beside the banks | build/signoff/mce_combiner: **missed** |
| combiner DRC, routing and LVS | | DRC and LVS clean; 1 M4 routing marker at a bank pin; power 41.7 mW | build/signoff/mce_combiner: **routing missed** |
| top setup at SS after routing | slack 0 | -0.550 ns (`slice_res_data[240]_reg` to `u_slice0/res_data[240]`), output -0.596 ns (`rsp1_data[252]`), 1,779 of 8,243 endpoints | build/signoff/mce_top: **missed** |
| top hold after routing | slack 0 | passes at FF; -0.214 ns at SS and -0.239 ns at TT (`u_slice2/cmb_status[0]` to `ld_status[4]_reg`), output hold -0.077 ns at SS | build/signoff/mce_top: **missed** |
| top function on the final netlist | pass | first build: 10 of 20 gate-level runs failed (scan restitch fault); rebuilt with the fix: equivalence, RTL comparison and 20 of 20 gate-level runs pass | build/signoff/mce_top, then build/so_fix on the rebuilt top |
| top routing, DRC and LVS | clean | 28,760 router violations after two iterations; 37 of 41 routing rules, 26 of 29 DRC rules and 384 LVS shorts open | build/signoff/mce_top: **missed** |
| top port register skew | within 5% of the period | 148.3 ps at SS (one port register counted) | build/signoff/mce_top: **missed** |
| top static IR drop, power | 2.2% | 3.14% on VDD, 14.37% on VSS (at a buffer in the middle channel, where the route still holds violations); power 174.26 mW on the workload at TT with the partitions' own figures | build/so_power on the rebuilt top: **missed** |
| slice outline | 3:2 at 44% | 152.7 x 101.8 um core, 44.7% placed, 49.0% routed | slice, final stage: **missed** (hold buffers) |
| combiner outline | square at 52% | 123.4 x 123.4 um core, 52.4% placed, 58.2% routed (16 lanes) | combiner, final stage: **missed** (hold buffers) |
| top outline | 2:1, channels at most 12 um | replanned: 521.64 x 260.82 um, channels 11.92 to 11.93 um; third pass 503.82 x 251.91 um | trial floorplan, runs/top_replan.rst |
| top regions | none above 75%, no global route overflow | third pass: overflow 23,869 (19,606 on M6); replanned, trial: regions within 75% but one band at 77%, first-iteration overflow 65,000 to 86,000 over the slices | runs/top_replan.rst: **missed** |
| SLVT share | at most 32% of cells | 3.3% (slice), 5.5% (combiner), 2.3% (top) | stage summaries |
| cells | about 106,000 with 24 SRAMs | 160,487 synthesized with 16 lanes (the combiner 34,413 at 8); 211,047 as placed in the final databases without fill and taps (4 x 34,978 + 52,386 + 18,749), 24 SRAMs | `make measure` (runs/measure.rst): **missed** |

## Status

The figures in the table come from the last full runs, which are of the
previous layouts. This pass (runs/top_replan.rst) changed the design and
its plan, and its new layouts have not reached sign-off yet.

Landed in this pass, on main up to the commit of this README:

- The combiner at 8 lanes (`LANES` default 8; the 16-lane build stays
  possible through the parameter), 34,413 cells against 43,905 at 16, with
  its unusable in-loop forward removed. The specification, reference model,
  testbench and unit benches follow it, and the planned sizes in the
  specification are the first-synthesis figures. The top's instance keeps
  the default: sign-off's design check refuses a parameter override on a
  hardened partition.
- The top replanned (floorplan chapter, Top level): combiner in the north
  row, open area for the top's logic below it, one M6 band along each
  partition's south edge with supply straps inside, a region plan for every
  wire group, clock at the middle of the south edge, and a die of
  521.64 x 260.82 um. A reviewer with no part in it broke the first version
  (design review, Replanned top, T1 to T15), and the plan was fixed.
- Top RTL: skid stages on the east column's requester completions (store
  path exactly 4 cycles there, 3 on the west column), header bits that the
  interface fixes driven by constants at the ports and ignored inputs tied
  at the slices (the cause of the 268 unconstrained endpoints), one result
  stage for each row. Stages on ingress and on member completions were
  ruled out by failing cases (T1, T2). The interface chapter states what
  the stage changes: up to 34 open requests at the ports of slices 1 and 3,
  and 7 cycles for a store behind an `rsp` stall there.
- Slice RTL: no clock gate enable comes from a port in the same cycle
  (the -0.060 ns `req_valid` and -0.059 ns `rsp_ready` misses), and
  synthesis keeps memories unwidened, so the count flops keep their RTL
  names.
- Frozen partition pins and outlines (`flow/floorplan/LEVEL.pins_frozen.tcl`,
  `scripts/freeze_pins.tcl`), checked to the nanometre and for two-track
  spacing by `scripts/check_floorplan.py`.
- Bench: checks for the stages (full rate with `rsp_ready` patterns, exact
  store latency per slice, each reset alone with completions in the
  stages, constant header bits, ignored inputs), a test that kills the
  surviving admission mutant, the mixed-traffic bound derived for 8 lanes
  (392 of 600, 512 measured); `make bench` 11 of 11 pass. The top's unit
  bench models the stages and passes.
- Both late changes as patches with their tests, specification sections and
  sign-off drafts (eco/eco1, eco/eco2, `make eco-src-NAME` and
  `make eco-bench-NAME`). ECO 1 needs 35 flops, not 2, because synthesis had
  removed the slots' unread bit 33; ECO 2 adds 4 flops. Neither has been
  put into a routed database.
- `scripts/top_cut.py` measures every region of the top on its global route
  (it fails the third layout), `scripts/hold_buffers.py` counts hold buffers
  by endpoint class, `scripts/congestion_map.py` draws the global router's
  overflow.
- CI (`make ci`) passed on a clean checkout of b078e9b (`ci: 8 passed,
  0 failed`).

Running when this README was written, not landed: the slice's detailed
route with the flow of dd49265 (its first detailed route on frozen pins was
killed for memory in its third iteration, with 2,346 violations left; the
new tree's global route has no overflow, setup -0.021 ns, hold -0.005 ns,
3,087 hold buffers against 4,484, and port registers within 45.1 ps at SS
against 47.15 allowed), and a 40-iteration global route of the replanned
top. The combiner's global route with its
band split ended without overflow, at setup -0.059 ns and hold -0.122 ns:
its port registers' clock arrivals spread from 37.7 ps after the tree to
142.4 ps on the global route's parasitics, with or without the clock nets'
non-default rules (runs/top_replan.rst); the cause is not found, and its
detailed route has not started.

Open, each with its figure in signoff/pending or the record:

- The top does not route yet. Trial placements on the replanned floorplan
  keep every measured region within the plan but one band (77%), yet their
  first two global-route iterations leave 65,000 to 86,000 overflow over
  the slices: buffers placed on the straight line between pins, and routes
  that take the L across a slice. The top now places without port buffers
  or repair; whether the later iterations clear the rest is being measured.
- No new layout has GDS or a sign-off run; the partitions' small hold and
  output misses, the combiner's IR drop and routing marker, and the top's
  timing, clocks and IR drop stand as measured on the previous layouts.
- Hold buffers are 10% of the cells; ports are the largest class. Three
  fixes were tried on copies of the slice's clock tree stage (SRAM leaf
  buffers beside their taps, a 25 ps minimum input delay, chains in clock
  tree order: 3,579 to 644 buffers, port register skew 52.5 to 39.9 ps).
  The first and the last are in the flow since dd49265, after the slice now
  in detailed route had passed its tree; the minimum input delay is a
  budget change that the top must then hold, and waits for the next pass.
  The flow's own port register figure compared only about 11 registers;
  it now reads them all.
- The ECO stage on a routed database is being reworked and is not used by
  make; the late changes, the hand-off target as a whole and release 1.0
  wait on it and on closed partitions.
- Cells: 149,669 synthesized (4 x 26,675 + 34,413 + 8,556), 1.4 times the
  plan of about 106,000.
- The bench's table answer builder loses the last forced word of each batch
  under Verilator 5.046 (found while writing ECO 2, fixed in its patch, not
  yet in the base bench).

## Building and testing

The test command, run by CI, is

    make ci

It runs the reference model's tests, the unit benches, `signoff run` on the
top's function checks (lock, design, bench, coverage, mutants) and the partitions'
design checks, and the flow of `mce_slice` through global placement with the
floorplan check and `signoff run --early` on every level. It ends with the
line `ci: N passed, N failed`. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, every run of `designs/mce_top.json` |
| `make model` | the Murphi protocol models (outside CI, about 5 minutes) |
| `make place-LEVEL` | synthesis, floorplan and placement of `mce_slice`, `mce_combiner` or `mce_top` |
| `make early-LEVEL` | `signoff run --early` on that level |
| `make final-LEVEL` | the level to GDS (`build/LEVEL/6_final.*`) |
| `make signoff` | every level to GDS, `signoff run` at each level (partitions first), then scan shift, four-state check, flat timing and measurements; hours, outside CI |
| `make handoff` | the top's views for integration in `build/handoff/` |
| `make xcheck`, `make scan-shift-LEVEL`, `make flat-timing`, `make measure` | the project's own checks on the final netlists and sign-off runs |

## Tools

- `signoff`, the machine's sign-off command, which judges every level with
  the configurations in `signoff/`. Only its SIGNOFF PASS counts as signed
  off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, with the ASAP7
  platform of OpenROAD-flow-scripts read where it lies (`$FLOW_HOME`).
- Verilator 5 for the benches, Python 3 with pytest (`requirements-dev.txt`).
- rumur for `make model` (Debian package `rumur`, listed in
  `murphi/packages.txt`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slices, the combiner, the top and the common wrappers; behavioural models of the SRAM macros in `rtl/macros/` |
| `tb/` | the top-level testbench |
| `tests/` | unit benches, model tests and generated test cases |
| `model/` | Python reference model |
| `murphi/` | protocol models |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one for each stage |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | the specification, in reStructuredText |
| `runs/` | the table of runs, their records and layout pictures |
