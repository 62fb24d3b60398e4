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

**Not signed off.** No level passes `signoff run` yet. The links between
the slices and the combiner now carry 128 bits in two beats, and the top's
trial global route fell from 46,004 to 3,369 overflow with every region at
67% or less; it has not been routed in detail yet. Both partitions with the
new links pass DRC, LVS, routing and equivalence. The combiner passes setup,
hold and clocks and misses slew on 43 pins, its IR-drop share and the mutant
bar; the slice misses setup by 5 ps, hold by 6 ps and slew on 10 pins
(Status, below).

![The top with 128-bit links, placed](runs/mce_top_place.png)

The top placed on the partitions' abstracts with 128-bit links (523.26 x
261.63 um): the four slices in grey-blue with their M6 bands along the
south edge, the combiner in the north row's centre column, the open area
below it with the link and result stages, and the requester completion
stages in the west margin. `runs/mce_top_congestion.png` is the overflow
left by its trial global route (runs/top_capacity.rst), and
`runs/mce_slice_route.png` and `runs/mce_combiner_route.png` the partitions'
final databases with the supply nets hidden.

## Targets and measured results

Each figure names its run: `signoff` runs by their output folder, flow runs
by their row in runs/README.rst, bench figures by `make bench` on the commit
named. The partitions' layout figures are from their builds with 128-bit links
(`build/signoff/mce_slice` and `build/signoff/mce_combiner` on be61633), the
top's from its third pass with 256-bit links (`build/signoff/mce_top`). Every timing figure rests on the SRAM views, which are typical-only,
so it is an estimate.

| Target | Goal | Measured | Run |
|---|---|---|---|
| replicas on the four egress links, store window | at least 98% | 100% | `make bench` on 7d03ce7, workload |
| load completions into the combiner, all slices | at least 49% (8 lanes) | 50% | same, workload |
| load completions, one slice alone | at least 49% (8 lanes) | 50% | same, slice_reduce |
| request to first replica | at most 5 cycles | 4 | every run with egress always ready |
| last store completion to requester completion | at most 4 cycles | 3 on slices 0 and 2, 4 on slices 1 and 3 (their top stage) | `make bench` on 7d03ce7, rsp_stage |
| testbench | runs pass, under 40 s together | 11 of 11 pass, 33.0 s on a loaded machine (23.4 s unloaded) | `make bench` on 7d03ce7 |
| coverage | 90% lines and branches | 100% and 99.2% | `signoff --only coverage` in `make ci` on 6f39ca3 |
| mutants, top draw | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the survivor cannot occur: an entry is opened only when free) | `signoff --only mutants` on the tree of 7d03ce7 |
| mutants, combiner draw | 85%, 70% in control | 25 of 30 (83.3%), 19 of 20 | build/signoff/mce_combiner: **missed** |
| mutants, slice draw | 85%, 70% in control | 100%, 95% in control | build/signoff/mce_slice |
| combiner setup at SS after routing | slack 0 | +0.016 ns | build/signoff/mce_combiner |
| combiner hold at FF after routing | slack 0 | +0.0066 ns | build/signoff/mce_combiner |
| combiner port register skew, clock slew | 5% of the period, 60 ps | 23.4 ps, 53.1 ps | build/signoff/mce_combiner |
| combiner slew | 0.32 ns | 43 pins over at SS, worst 0.363 ns | build/signoff/mce_combiner: **missed** |
| combiner static IR drop | 0.8% | 1.03% on VSS at a buffer near (57.3, 36.7) um | build/signoff/mce_combiner: **missed** |
| combiner DRC, routing, LVS, equivalence, gate-level runs | clean, pass | pass; power 41.5 mW on the workload at TT | build/signoff/mce_combiner |
| slice setup at SS after routing | slack 0 | -0.0050 ns, 9 endpoints (`rsp_ready` to `rsp_data[9]_reg`) | build/signoff/mce_slice: **missed** |
| slice hold at FF after routing | slack 0 | -0.0059 ns, 6 endpoints | build/signoff/mce_slice: **missed** |
| slice port register skew, clock slew | 5% of the period, 60 ps | 43.2 ps, 41.5 ps | build/signoff/mce_slice |
| slice slew | 0.32 ns | 10 pins over at SS, worst 0.330 ns | build/signoff/mce_slice: **missed** |
| slice static IR drop | 0.8% | 0.62% | build/signoff/mce_slice |
| slice DRC, routing, LVS, equivalence, gate-level runs | clean, pass | pass; power 32.5 mW on the workload at TT | build/signoff/mce_slice |
| slice registers against the RTL | pass | 671 of 8,464 next states differ; cause not found | build/signoff/mce_slice: **missed** |
| top setup and hold after routing | slack 0 | third pass: -0.550 ns, hold -0.214 ns at SS | build/signoff/mce_top: **missed** |
| top routing, DRC and LVS | clean | third pass: 28,760 router violations, 384 LVS shorts; new links: no detailed route yet | build/signoff/mce_top: **missed** |
| top regions | none above 75%, no global route overflow | every region at 67% or less; 3,369 overflow after 12 iterations | trial route, runs/top_capacity.rst: **missed** |
| top static IR drop | 2.2% | third pass: 3.14% VDD, 14.37% VSS | build/so_power: **missed** |
| slice outline | 3:2 at 44% | 157.032 x 106.110 um die (16,663 um2, at most 16,670); 43.3% placed, 47.2% at the final stage | build/signoff/mce_slice |
| combiner outline | square at 52% | 114.8 x 114.8 um core; 56.4% at the final stage | build/signoff/mce_combiner |
| top outline | 2:1, channels at most 12 um | 523.26 x 261.63 um, channels 11.88 to 11.93 um | the new floorplan (floorplan chapter, Outline) |
| SLVT share | at most 32% of cells | 2.8% (slice), 2.4% (combiner), 0% (top, placed) | stage summaries |
| cells | about 106,000 with 24 SRAMs | 145,463 synthesized (4 x 26,225 + 33,536 + 7,027), 24 SRAMs | synthesis summaries on 6f39ca3: **missed** |

## Status

Landed in this pass, on main up to the commit of this README:

- Links between the slices and the combiner at 128 bits, one completion in
  two beats (6f39ca3), from the cause found in the top's trial routes
  (runs/top_capacity.rst). The specification (interface chapter, Partition
  ports), the slice's link queue and half-place result writes, the
  combiner's two-beat buffers and results, the top's 128-bit stages, frozen
  pins with the upper data pins removed, unit benches and a link monitor in
  the top-level bench (framing, credits, stages, data). The changed plan was
  reviewed (design review, Links in two beats, L1 to L8). The slice keeps 8
  result places instead of 12, since results come at most every second
  cycle; the synthesized design fell from 149,669 to 145,463 cells.
- The top's region plan counts the router's tracks, and the south margin
  covers the south-west slice's requester completion pins; the top
  places at 523.26 x 261.63 um, and a trial global route converges to 3,369
  overflow in 12 iterations with every region at 67% or less.
- The ECO stage on a routed database (0331bf3 onwards): repair on the
  extracted parasitics at each corner, output-port buffers, and the late
  changes' cones copied in and proved by ABC. On both partitions its repair
  closed setup and hold with 54 and 89 new cells and no cell moved, but its
  detailed route did not converge in useful time (runs/eco_stage.rst), so
  the final stage goes from the detailed route again.
- Both partitions rebuilt with 128-bit links and signed off: 22 checks
  pass on the combiner and 24 on the slice, among them DRC, LVS, routing,
  equivalence and the gate-level runs; the combiner closes setup, hold and
  clocks.
- `make signoff` also builds and signs off both late-change revisions, and
  `make trial-route-mce_top` routes the placed top for a look at its
  overflow and regions.
- The bench kills the link-stage reset mutant with short `rst_n` pulses,
  and the interface chapter says that a reset has no minimum width.
- CI (`.ci/run`, which runs `make ci`) passed on a clean checkout of 980dba2
  with an empty HOME (`ci: 8 passed, 0 failed`).

A 50-iteration trial route of the top was stopped in its 36th iteration
after three hours, without a figure (runs/top_capacity.rst).

Open, each with its figure in signoff/pending or the record:

- The top: 3,369 global-route overflow after 12 iterations, in 281 gcells at
  pin rows and corners (the east column's requester completions, link 0,
  `cpl2`, `rsp0`). No clock tree, detailed route or sign-off of the top on
  the new links yet; the third pass's timing, IR and LVS figures stand.
- The slice: setup -0.0050 ns (9 endpoints), hold -0.0059 ns (6), 10 slew
  pins, all of the kind that the ECO stage's repair closed on the previous
  slice; and 671 registers whose next states differ from the RTL in the
  sign-off's comparison, of unknown cause.
- The combiner: 43 slew pins (no repair after the detailed route while the
  ECO stage's route does not converge), VSS drop 1.03% against its 0.8%
  share (the grid beside the partial banks is unchanged), mutants 83.3%
  (sign-off draws them against the top-level bench; the unit bench now
  kills four of the five survivors but reads inside the combiner, so a
  port-only copy is needed before sign-off can count it).
- The ECO stage's detailed route: 16 violations left on the combiner at its
  eleventh iteration, and 482 on the slice after four, each at 7 to 14
  minutes an iteration. The late changes, the hand-off as a whole and
  release 1.0 wait on it.
- Cells: 145,463 synthesized, 1.37 times the plan of about 106,000.
- The four-state check has not been run on the netlists with the new
  links; flat timing and `make measure` wait on
  routed levels.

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
