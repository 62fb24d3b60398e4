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

**The combiner is signed off; the slice and the top are not.** `mce_combiner` passes `signoff run` (SIGNOFF PASS, 27 checks, build/signoff/mce_combiner) on the present flow, rebuilt from synthesis on a new machine by `make -j2 signoff` on ae53181, with the figures first signed off on 5b91939 and again on 266c116 (setup +0.0225 ns at SS, hold +0.0080 ns at FF, IR drop 0.52%, port registers within 33.3 ps). The top's global route stage now ends with no overflow (61 on c116503) and every region of the region plan at 63.8% or less, setup -0.077 ns and hold +0.008 ns after repair (2028351): the global router had halved M6 over every partition, since the abstracts closed M5 below it, and M5 there is now closed by the top's own blockages (runs/top_groute.rst, The bands at the router's full capacity). On a clean build of ae53181 its detailed route converged for the first time, to 0 violations in 54 minutes, with setup -0.111 ns and hold +0.008 ns at global route (runs/top_groute.rst, The route on a clean build); the slice's first ECO round on the same build ended at setup +0.004 ns and hold +0.007 ns extracted with a clean route, as on 70d0610, and its second round, the top's final stage and both sign-offs were still running when this README was written, so neither the slice nor the top has been signed off on this pass's flow; the second late change now routes clean with every wire laid again on the base's first-round guides, but its second round does not (Status, below).

![The top with 128-bit links, placed](runs/mce_top_place.png)

The top placed on the partitions' abstracts with 128-bit links (522.72 x
261.36 um, flow of 2028351): the four slices in dark blue with their M6
bands along the south edge, the combiner in the north row's centre column,
the open area below it with the link and result stages, and the planned
repeaters and requester completion stages in the margins.
`runs/mce_top_congestion.png` is the same run's global route stage (no
overflow), each gcell shaded by its busiest layer's guides against raw
tracks (runs/top_groute.rst), and `runs/mce_slice_route.png` and
`runs/mce_combiner_route.png` the partitions' final databases with the
supply nets hidden (the slice's from its previous layout).

## Targets and measured results

Each figure names its run: `signoff` runs by their output folder, flow runs
by their row in runs/README.rst, bench figures by `make bench` on the commit
named. The slice's layout figures are from `build/signoff/mce_slice` on
the flow of 97b8eda (synthesis with `memory -nordff`, the ECO stage laying
every wire again; its rebuild on this pass's flow has not reached
sign-off), the
combiner's from `build/signoff/mce_combiner` on the flow of 5b91939 (sized
clock gates, the ECO stage's second round) and again on 266c116 and
ae53181, which gave the same figures, and the
top's layout figures from its third pass with 256-bit links
(`build/signoff/mce_top`). Every timing figure rests on the SRAM views,
which are typical-only, so it is an estimate.

| Target | Goal | Measured | Run |
|---|---|---|---|
| replicas on the four egress links, store window | at least 98% | 100% | `make bench` on 7d03ce7, workload |
| load completions into the combiner, all slices | at least 49% (8 lanes) | 50% | same, workload |
| load completions, one slice alone | at least 49% (8 lanes) | 50% | same, slice_reduce |
| request to first replica | at most 5 cycles | 4 | every run with egress always ready |
| last store completion to requester completion | at most 4 cycles | 3 on slices 0 and 2, 4 on slices 1 and 3 (their top stage) | `make bench` on 7d03ce7, rsp_stage |
| testbench | runs pass, under 40 s together | 11 of 11 pass, 33.0 s on a loaded machine (23.4 s unloaded) | `make bench` on 7d03ce7 |
| coverage | 90% lines and branches | top 100% and 99.2%; combiner bench 100% and 100% | `signoff --only coverage` in `make ci` on 6f39ca3; build/so_cbench on baa86c7 |
| mutants, top draw | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the survivor cannot occur: an entry is opened only when free) | `signoff --only mutants` on the tree of 7d03ce7 |
| mutants, combiner draw | 85%, 70% in control | 29 of 30 (96.7%), 19 of 20, with the port-level bench (the survivor is a bank read that no output uses) | build/so_cbench on baa86c7 |
| mutants, slice draw | 85%, 70% in control | 100%, 95% in control | build/signoff/mce_slice |
| combiner setup at SS after routing | slack 0 | +0.0225 ns | build/signoff/mce_combiner (flows of 5b91939, 266c116 and ae53181, the same figures) |
| combiner hold at FF after routing | slack 0 | +0.0080 ns | build/signoff/mce_combiner |
| combiner port register skew, clock slew | 5% of the period (47.15 ps), 60 ps | 33.3 ps, 52.3 ps | build/signoff/mce_combiner |
| combiner slew | 0.32 ns | no pin over | build/signoff/mce_combiner |
| combiner static IR drop | 0.8% | 0.52% | build/signoff/mce_combiner |
| combiner DRC, routing, LVS, equivalence, gate-level runs | clean, pass | pass; power 52.1 mW on the port-level bench's workload at TT; SIGNOFF PASS | build/signoff/mce_combiner |
| slice setup at SS after routing | slack 0 | +0.0084 ns | build/signoff/mce_slice |
| slice hold at FF after routing | slack 0 | +0.0076 ns | build/signoff/mce_slice |
| slice port register skew | 5% of the period (47.15 ps) | 53.5 ps: 37 registers of the emitter's slot 3 late | build/signoff/mce_slice: **missed** |
| slice clock slew | 60 ps | 38.4 ps | build/signoff/mce_slice |
| slice slew | 0.32 ns | no pin over | build/signoff/mce_slice |
| slice static IR drop | 0.8% | 1.14% on VSS at the tree's delay buffers near (47.0, 60.5) um | build/signoff/mce_slice: **missed** |
| slice DRC, routing, LVS, equivalence, gate-level runs | clean, pass | pass; power 32.5 mW on the workload at TT | build/signoff/mce_slice |
| slice registers against the RTL | pass | pass (no unpaired register since `memory -nordff`) | build/signoff/mce_slice |
| top setup and hold after routing | slack 0 | third pass: -0.550 ns, hold -0.214 ns at SS | build/signoff/mce_top: **missed** |
| top routing, DRC and LVS | clean | third pass: 28,760 router violations, 384 LVS shorts; new links: no detailed route to its end yet (global route stage with 0 overflow, setup -0.077 ns and hold +0.008 ns after repair, flow of 2028351) | build/signoff/mce_top: **missed** |
| top regions | none above 75%, no global route overflow | every region at 63.8% or less (the middle channel at the east cut; the band of `u_slice3` 59.7%), 0 overflow after 15 iterations in the global route stage of 2028351 (61 on c116503) | `scripts/top_cut.py` on build/mce_top/5_1_global_route.odb; runs/top_groute.rst |
| top static IR drop | 2.2% | third pass: 3.14% VDD, 14.37% VSS | build/so_power: **missed** |
| slice outline | 3:2 at 44% | 157.032 x 106.110 um die (16,663 um2, at most 16,670); 43.2% placed, 47.1% at the final stage | build/signoff/mce_slice |
| combiner outline | square at 52% | 114.8 x 114.8 um core; 52.1% placed, 56.4% at the final stage | build/signoff/mce_combiner |
| top outline | 2:1, channels at most 12 um | 522.72 x 261.36 um with M6 no longer held back in the sizing (523.26 x 261.63 before), channels 11.88 to 11.93 um | floorplan chapter, Outline; runs/top_groute.rst |
| SLVT share | at most 32% of cells | 3.2% (slice), 2.4% (combiner), 0% (top, placed) | stage summaries |
| cells | about 106,000 with 24 SRAMs | 145,444 synthesized (4 x 26,206 + 33,536 + 7,027), 24 SRAMs | synthesis summaries on f62c80d: **missed** |

## Status

Landed in this pass, on main up to the commit of this README:

- Third session of 2026-12-23 (a new machine; the previous build folder
  is gone): the top's static crossing entry names only the combiner's
  constant status bits, 31:12 and 7:4 of the base revision, instead of
  every bit of the slices' header and status outputs and of `stat_word`
  (64d221d). The crossing check passes with it, 11 of 11 items and 24
  static crossings, all from those bits, on a stand-in of the top's
  netlist: its global placement on views of the partitions' global
  placements (runs/crossing_entries.rst); the other crossing entries and
  every `constant_output` allowance already named only the bits of their
  reasons. The first late change's `[frozen]` table keeps placement and
  ports as the second's does, and the patch leaves cells of the frozen
  netlist that a change makes dead in place instead of removing them (108
  removed in the last eco1 run), since the placement item counts a removed
  cell as moved (53cd9b1; the sweep probed on a floorplan database, not run
  through the stage). The specification gives the APB registers' reset
  behaviour by `pclk` edge, `pclk` at least four times slower than `clk`,
  `rst_n` with no minimum width and `presetn` 3 `pclk` cycles, when the
  store bound of 4 applies again after an `rsp` stall, the load side's
  hold (`HOLD_LIMIT`), when an entry leaves `live`, and the earliest credit
  and result at the slice partition's ports (9f19d84). A clean `make -j2
  signoff` on ae53181 signed the combiner off again from synthesis with
  its earlier figures, and routed the top with 0 violations (global route
  0 overflow, setup -0.111 ns, hold +0.008 ns; detailed route 7,788 down
  to 0 in 35 iterations, 54 minutes).
- Second session of 2026-12-23 (the same machine, the build folder kept):
  the global router halves a layer over a macro's obstruction on the layer
  below it (M6 above M5 here, for the wide via), so every band of every
  partition offered 4 of its 9 M6 tracks a gcell. The abstracts now leave
  M5 open over the bands and the top closes it there with its own routing
  blockages, and `cpl2` crosses the band of `u_slice3` from ports at its
  height (1ee3b4d). Trial routes: 57, then 68 with the `cpl2` move alone,
  then 0 overflow in 2 minutes instead of 18. The global route stage
  (2028351): 0 overflow, every region at 63.8% or less, setup -0.077 ns
  (ports into the partitions: `req0_hdr[53]`, `cpl2`, `cpl0`) and hold
  +0.008 ns after repair (runs/top_groute.rst). The clock plan takes the
  slice's measured insertion delay, 288.6 ps at SS and 172.7 ps at FF, on
  its routed database of 70d0610 extracted (port registers there within
  38.4 ps). The second late change lays every wire again on the base's
  first-round guides (34bf86d): its route converges (0 violations, 70 with
  the base's wires kept) at setup -0.118 ns, at the four new flag
  registers only; its second round repaired to +0.010 ns but its route,
  with the other wires kept, stood at 327 violations (runs/eco_stage.rst).
  The scan-shift and four-state checks gained the models of the clock
  gate sizes that the tree stage uses, which they had lacked (8018d9d).
- Session of 2026-12-23 (the same machine, the build folder kept): each
  requester completion wire of the west column has a repeater in the west
  margin where its channel meets it (c116503), which took the top's global
  route stage from 744 to 61 overflow (trial routes: 363 to 57), setup
  -0.037 ns and hold +0.008 ns after repair (runs/top_groute.rst,
  Repeaters for the west column's requester completions). Three attempts
  at the rest were tried as trial routes and dropped: the replica ports
  over the slices' wired pins only (1,152), and the east column's
  requester completions with first repeaters beside `u_slice3` at its
  band's height (130) or in the south margin (84). The tree stage gives a
  clock gate whose port registers all come early a delay buffer at its
  clock pin (70d0610, slice only): the slice's response output gate of
  bits 64 to 95 had stood 34 ps before the mean, with the worst setup paths
  from `rsp_ready` (runs/port_skew.rst). A fanout limit in the slice's
  constraints was tried for the same paths and dropped (-0.033 ns at global
  route). The ECO stage routes again the nets of every cell around a
  standing marker from its second clean-up on (8b50ca0), and carries up to
  10 overflow of its incremental global route into the detailed route
  (baf6a7f). The congestion picture shades each gcell by its busiest
  layer's guides against tracks (4432b8a).
- Session of 2026-12-22 (a new machine; every level built from committed
  files): the combiner signed off again on the present flow, with its
  second ECO round splitting no fanout (266c116, runs/eco_stage.rst); the
  top's stages after the tree estimate wires before they read the
  constraints (setup after the global route stage's repair -0.067 ns on the
  old floorplan, was -0.114 ns); the replica ports spread over the north
  slices' egress spans, which took the top's global route stage from 1,149
  to 744 overflow (setup -0.046 ns, hold +0.006 ns); the north slices'
  ports straight above their pins were tried and taken out again (450 in
  a trial route of the placement, against 363 for the spread ports,
  runs/top_groute.rst, Replica ports). A second pin without access point
  in an ECO route now lays every wire again, as the corrected closing notes
  advise; it has not been exercised yet.
- `mce_combiner` is signed off: SIGNOFF PASS with 27 checks
  (build/signoff/mce_combiner, flow of 5b91939, recorded in
  runs/signoff.csv, and again from synthesis on ae53181 with the same
  figures, the record unchanged). Setup +0.0225 ns and hold +0.0080 ns at
  sign-off, IR drop 0.52%, port registers within 33.3 ps.
- The ECO stage runs a second round on its own routed database and
  parasitics (`5_3_eco`, bd9c790): it repairs on the wires as laid and routes
  only the nets that it changed. On the combiner the first round's full
  reroute had taken setup from +0.016 ns to -0.014 ns; the second round
  repaired to +0.023 ns and kept it through a route of 208 nets (six
  iterations). In the second round a net of more than 16 loads whose wire
  to a load on a failing path takes over 100 ps gets a buffer for its far
  loads (9ca2b24); on the slice that took setup from -0.044 ns to -0.004 ns
  before sizing, in a session stopped before the route
  (runs/eco_stage.rst).
- Clock gates above late port registers are sized up after the tree is
  legalized (5033464): the tree builder moves each gate to the middle of
  its branch, and legalization had put the slice's emitter ingress gates up
  to 12 um away, with their port registers 59.5 ps after the mean at SS.
  With the gates sized, the slice's tree stage ends at 39.7 ps. Later
  legalizations keep the tree's cells locked (runs/port_skew.rst).
- The slice's M5 straps at 2.7 um, as the combiner's, for its VSS drop at
  the tree's delay buffers (4a9fc10).
- The first late change reworked so that no patch logic lies in front of
  `req_ready` (f7c0f3c): the pop, the refusal of an all-retired request and
  the retired bits come from registers (42 new flops). Without wires its
  `queue_read` to `req_ready` path has 362 ps of slack, against 155 in the
  base; the testbench (12 runs) and both touched unit benches pass. It has
  not been through the layout flow again.
- The second late change's documentation and unit-bench patches apply
  again, and the combiner's port-level bench checks the overflow flags
  (ac2f798): every lane of every slice, operand infinities, NaN, the
  rounding boundary, set against clear and each reset; 7 of 7 runs pass,
  and 5 of its 6 planted faults fail every run.
- The top's global route: repeaters at planned sites for the groups that
  cross a partition, the east column's requester completions in two
  halves, clock nets on M4 to M7, and the resets' test-bypass paths bounded
  as in shift mode in the flow's own timing. Overflow after 15 iterations
  fell from 3,292 to 1,178 and setup after the stage's repair from -0.873
  ns to -0.114 ns (aa48d32 to 13ace2e, runs/top_groute.rst).
- Late changes keep the base's wires and route only what they touch
  (5b91939), and a route that ends with violations has the nets in the
  router's markers routed again, three times at most (975d5c9).

CI (`.ci/run`, which runs `make ci`) passed on clean checkouts of 0f75835,
6c4c374, d6e565d, 3ebdecd, f6417f7, db34d23, 3d82ee4, aa46f6f, 8b6b580,
cb429ef, cb5b2d3, 867db7e and ee20e53 with an empty HOME (`ci: 8 passed,
0 failed`, 230 s for the flow part on ee20e53, on a new machine); the
commit after it changes only this README.

Open, each with its figure in signoff/pending or the record:

- The slice: not signed off on this pass's flow yet. Rebuilt with the
  early clock gates delayed (70d0610); its routed database, extracted, had
  setup -0.034 ns and hold -0.004 ns, port registers within 38.4 ps of the
  mean at SS (against 47.15). Its first ECO round (`make signoff-mce_slice`)
  split 25 nets for their far loads, repaired (74 cells, 0 of 31,788
  placed cells moved) and laid every wire again; the route converged in 12
  iterations (17,167 down to 0) and the round ended at setup +0.004 ns and
  hold +0.007 ns extracted, in 276 minutes. The second round repaired to
  +0.007 ns and +0.008 ns and was routing its 48 changed nets when that
  machine was replaced; its final stage and sign-off were not reached, and
  a clean `make signoff` builds it again from synthesis. The pending rows
  (port skew 53.5 ps, IR drop 1.14%, from the slice of 97b8eda) stand until
  it is signed off.
- The top: its global route stage on 2028351 has no overflow and every
  region at 63.8% or less. Setup after the stage's repair is -0.077 ns
  (TNS -7.97 ns, ports into the partitions), hold +0.008 ns, port
  registers within 57.7 ps of the mean at SS. Its detailed route was
  started at 08:43, killed by the kernel for memory at 08:58 (three
  routers of 15 to 17 GB on 47 GB), and started again at 09:44; its first
  iteration left 7,678 violations (M6 spacing 1,128 the largest class;
  the third pass stood at 28,760 after two), and it ended with that
  machine, without a result. On the clean build of ae53181 the detailed
  route converged to 0 violations (setup -0.111 ns at global route; the
  top has no ECO stage, so that miss goes into its final stage); its final
  stage and sign-off on the new links had not run when this README was
  written.
  Its crossing check with the narrowed static entry has run only on the
  stand-in netlist of runs/crossing_entries.rst, not on a final one. The stage writes
  no congestion report when nothing overflows and leaves the previous
  run's in the build folder; the congestion picture was drawn with an
  empty one. A comment in `flow/scripts/floorplan_top.tcl` still gives a
  band about 200 wires, the figure of the halved M6, since editing the
  script would restart the top's stages.
- The late changes: the first has not been through the layout flow since
  its rework (its previous run, on the slice's earlier base, missed setup
  by 0.613 ns on the path that the rework removes); it waits for the
  slice's base. The second routes clean with every wire laid again, at
  setup -0.118 ns on the path from a lane's adder through the new overflow
  logic to the flag registers beside the status ports, and its second
  round's route, with the other wires kept, stood at 327 violations; it was
  stopped to free memory for the top. The next attempts: the second round
  on every wire again, or the flag registers placed beside the lanes.
  Neither late change has been through the ECO stage with dead cells of
  the frozen netlist kept in place, and the first late change's frozen
  check with placement held has not run; its next sign-off shows it. The
  top has no sign-off configuration for either revision yet, and `make
  handoff` has not been run; release 1.0 waits on all of this.
- Cells: 145,444 synthesized, 1.37 times the plan of about 106,000.
- The testbench's store bound after an `rsp` stall is its own rule (4
  cycles where `rsp{k}_ready` was high in the 8 cycles before, else 5 or
  7), not the interface's: it is looser for a store accepted within 8
  cycles of a stall once the backlog has drained, and would fail a correct
  design whose backlog drains for longer than 8 cycles (verification
  chapter, bounds checked in every run).
- Scan shift passes on the signed-off combiner's final netlist (9,135
  flops in one chain), on the rebuilt slice's routed netlist (8,452 flops)
  and on the top's global-route netlist with it (7 chains), and the
  four-state check passes on those three netlists (runs/scan_shift.rst,
  runs/xcheck.rst). None of them is the final netlist of the slice or the
  top, which have none yet; flat timing and `make measure` have not been
  run on this pass's layouts.
- Builds: the combiner's signed-off layout comes from the flows of
  5b91939 and 266c116, and was rebuilt from synthesis on ae53181 with the
  same figures (this session's `make -j2 signoff`, still running for the
  slice and the top when this README was written); the top's stages change
  with the partitions' abstracts (1ee3b4d).
- A script must not be edited while a stage runs it: OpenROAD reads the
  script as it goes. Twice in this pass a stage restarted by make (its
  inputs' hash had changed) overwrote a finished stage's log before it was
  stopped.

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
