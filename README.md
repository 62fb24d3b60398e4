# Geislingen-MCE

Geislingen-MCE is the multicast expansion and reduction engine of a 64-port
scale-up GPU switch. Four expansion slices each take multicast loads and
stores from 16 ports, send one translated replica to every member of the
request's group, count the members' completions and return one merged
completion. Load data is summed in sixteen BF16 lanes by one shared combiner.
The top level holds the APB registers, table programming and the links between
the partitions. The target is ASAP7 at 1.06 GHz (0.943 ns) at the slow corner.

![Routed slice](runs/mce_slice_route.png)

The slice's final GDS from the second pass (runs/route_second_pass.rst); the
combiner's is `runs/mce_combiner_route.png`.

## Targets and measured results

Each figure names its run: `signoff` runs by their output folder, flow runs
by their row in runs/README.rst. The function figures come from commit
bb458fc and, for the mutants, bab2fe6; coverage from a9e44e2 (the frozen
RTL). The partitions' layout figures come from their full sign-off runs
(`build/signoff/mce_slice`, `build/signoff/mce_combiner`, recorded in
runs/signoff.csv) on the layouts that the flow of commit 59e0b85 built.
Every timing figure rests on the SRAM views, which are typical-only, so it
is an estimate. Both partitions are routed and signed off in full (with
misses); the top has a first, unclean GDS from one detailed-route
iteration and no sign-off run.

| Target | Goal | Measured | Run |
|---|---|---|---|
| replicas on the four egress links, store window | at least 98% | 100% | `signoff --only bench`, workload |
| load completions into the combiner, all slices | at least 98% | 100% | same |
| load completions, one slice alone | at least 98% | 100% | same, slice_reduce |
| request to first replica | at most 5 cycles | 4 | every run with egress always ready |
| last store completion to requester completion | at most 4 cycles | 3 | every run with rsp always ready |
| testbench | ten runs pass, under 40 s together | pass, 16.7 s of runs | `signoff --only bench`, bab2fe6 |
| coverage | 90% lines and branches | 98.9% and 98.5% | `signoff --only coverage`, build/so_cov_freeze |
| mutants, top draw | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants` at bab2fe6 |
| mutants, slice draw | 85%, 70% in control | 30 of 30, 19 of 20 | build/signoff/mce_slice |
| mutants, combiner draw | 85%, 70% in control | 27 of 30 (90%), 19 of 20 | build/signoff/mce_combiner |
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
| top | slack 0 | -0.173 ns setup (`rsp` outputs of the east slices), -0.082 ns hold after its clock tree | top, clock tree (runs/README.rst); detailed route not finished |
| slice outline | 3:2 at 44% | 152.7 x 101.8 um core, 44.7% placed, 49.0% routed | slice, final stage: **missed** (hold buffers) |
| combiner outline | square at 52% | 123.4 x 123.4 um core, 52.4% placed, 58.2% routed | combiner, final stage: **missed** (hold buffers) |
| top outline | 2:1, channels at most 12 um | 503.82 x 251.91 um, channels 11.87 to 11.99 um | top, spare width in the west margin |
| binding cut of the top | at most 75% full | 69% by count; global route overflow 17,286, mostly M6 | runs/route_second_pass.rst |
| SLVT share | at most 32% of cells | 3.3% (slice), 5.5% (combiner), 2.3% (top) | stage summaries |
| cells | about 106,000 with 24 SRAMs | 160,487 synthesized; 4 x 37,729 + 55,026 + 27,290 = 233,232 after repair, 24 SRAMs | stage summaries: **missed** |

## Status

RTL freeze: the RTL is frozen from commit a9e44e2 (doc/index.rst). A later
RTL change needs a reason from a report, a review or a failing test.

Closed: the specification (doc/), the Murphi models of the protocol
(`make model`: six runs pass and thirteen variants that remove a rule fail as
they should), the Python reference model, the RTL of every unit at full size,
the self-checking testbench with all its figures met, coverage and mutants in
CI (coverage from the freeze on), the flow of every level from synthesis to
GDS in make (`make final-LEVEL`, one script and database a stage, with
partition views for the top), and the project's own checks: scan shift
(`make scan-shift-LEVEL`), four-state check (`make xcheck`), flat timing
(`make flat-timing`) and target measurements (`make measure`), each seen to
fail on a bad input.

Done in the second pass (runs/route_second_pass.rst), for both partitions:
synthesis to GDS with the flow of 59e0b85, a full `signoff run` in both modes
with the result recorded (`SIGNOFF OPEN mce_slice: 24 passed; open: rtl,
slack, clocks` and `SIGNOFF OPEN mce_combiner: 24 passed; open: routing,
ir, slack`), and the scan shift of their final netlists (8,974 and 9,647
flops, pass). CI (`make ci`) passed on clean checkouts of 9f159e3 and a92180c. The slice now
passes IR drop, DRC and routing, and its own mutant draw (30 of 30). Scan
chains are stitched again by clock leaf after the tree, which took the
slice's hold buffers from 9,705 to 3,269. The top's global route now counts
M7 over the partitions (the abstracts left M6 to the top's own blockages),
and its overflow fell from 341,637 to 17,286.

Open, each with its figure in signoff/pending:

- The top has no clean detailed route and no sign-off run. Its repair
  after global route did not finish its first pass in 70 minutes (1,273
  slew misses on routes that detour round the partitions), so the flow now
  goes to detailed route without it. Only the router's first iteration
  could run in the session: 57,045 violations, mostly on M6. The final
  stage on that database gave a first GDS with the partitions merged
  (runs/mce_top_route.png, runs/route_second_pass.rst), outside make's
  build state. The top's own registers spread over 89 ps at SS after the
  tree, against 47 ps. No flat timing, four-state check or measurement on
  final netlists has run.
- The `rsp` interface misses its budget at both ends: 60 ps in the slice
  (`req_valid` and `rsp_ready` into clock gates that are clocked early) and
  173 ps at the top, where the east slices' responses cross the die to the
  west edge. A register stage at the top's `rsp` ports would cost one cycle,
  within the four-cycle bar; it has not been made.
- The slice's `rtl` check pairs registers by name, and synthesis widens the
  memory `u_track.u_count.awaited`, which renames its 256 flops (755
  registers read them). With the true pairing they were proved equal.
  `memory -nomap -nowiden` in the synthesis script would keep the names; it
  needs a new layout of the slice.
- The ECO stage failed on the slice (its repair ignored the extracted
  parasitics, and its detailed route routed every net again over the old
  wires), so no level runs it. The partitions' small hold misses and the
  scan outputs' gating with `test_mode` wait on it.
- Cells: 233,232 after repair against about 106,000, and utilization above
  the floorplan targets (49.0% and 58.2% routed against 44% and 52%).
- Mutants left alive: 2 of 30 and 2 of 20 in control in the top's draw, 1
  of 20 in the slice's control draw, each listed in doc/verification.rst
  with the reason that no port shows it.

The two late changes are not started.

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
