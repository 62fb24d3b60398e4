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

RTL freeze: the RTL is frozen from commit a9e44e2 (doc/index.rst). A later
RTL change needs a reason from a report, a review or a failing test. After
the freeze the combiner's lane count was set to 8, because the design
synthesized to twice its planned size: the combiner gave 43,905 cells at 16
lanes against 20,000 planned, and gives 34,413 at 8. At 8 it takes one
completion every two cycles, which the specification's limits allow (at
least 49% of one a cycle). The layout and sign-off figures below are those
of the 16-lane build.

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
flops, pass). The slice passes IR drop, DRC and routing, and its own mutant
draw (30 of 30).

Done in the third pass (runs/route_third_pass.rst), for the top: placement
to GDS in make's build state on the second-pass partitions, with its
ingress and requester completion pins spread over their spans, its scan
outputs gated by `test_mode`, and the detailed router stopped after two
iterations (28,760 violations). Its first full `signoff run` in both modes
is recorded: `SIGNOFF FAIL mce_top`, with lock, size, design, bench,
coverage and mutants passing and every miss in signoff/pending. On the
three final netlists the four-state check passes (`make xcheck`) and the
scan shift passes through all seven chains of the top, 47,360 flops
(`make scan-shift-mce_top`). Flat timing on the final netlists fails
(func SS setup -0.7725 ns, FF hold -0.2749 ns; the levels' clock means lie
291.6 ps apart, runs/flat_timing.rst), and `make measure` gives 13 PASS,
5 MISS and 1 ERROR (runs/measure.rst). `make signoff` now runs every level and the
project's own checks, and `make handoff` writes the top's views for
integration (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC); its
view script wrote the top's LEF and SS view by hand, and the target as a
whole has not run. CI (`make ci`) passed on clean checkouts of bd9ae12,
f515507 and 235e96d.

Open, each with its figure in signoff/pending:

- The first full run of the top found its final netlist wrong at one bit:
  the scan restitch after the tree had moved the inverter that drives
  `res_data[64]` of every slice to the new last flop of its chain. With the
  restitch fixed (dd6fb72) the top was rebuilt from its tree, and
  equivalence, the RTL comparison and all 20 gate-level runs pass on it
  (`signoff run --only equiv,rtl,gatesim`, build/so_fix), as do the
  four-state check and the scan shift. Its power is 174.26 mW, and its IR
  drop misses at 3.14% on VDD and 14.37% on VSS (build/so_power, cause not
  diagnosed). The full run has not been repeated on the rebuilt top.
- The top's route: global route leaves 23,869 overflow, 19,606 of it on M6,
  where each east slice's combiner link, result bus and requester
  completions (about 900 wires) funnel into the 12 um channel east of the
  combiner and the middle channel. The router leaves shorts, DRC markers
  and 384 LVS shorts. Spreading the pins did not lower the overflow.
- Top timing: setup -0.550 ns and output -0.596 ns at SS. Ingress of the
  north row and requester completions of the east column cross a whole
  slice or rise 200 um with no room for repeaters, and the `rsp` interface
  misses its budget at both ends (60 ps in the slice). A register stage at
  the top's `req` and `rsp` links would cost one cycle each, within the
  five- and four-cycle bars; it has not been made. Clock slew (784 ps),
  port register skew (148 ps) and 1,555 slew misses come from nets that
  detour round the overflow with no repair after global route.
- The top's 268 endpoints that only constant partition outputs feed are
  unconstrained, since those outputs have no arc in the partitions' views.
- The slice's `rtl` check pairs registers by name, and synthesis widens the
  memory `u_track.u_count.awaited`, which renames its 256 flops. A rebuild
  with `memory -nomap -nowiden` kept the RTL's names but moved the slice's
  pins with its new placement, which the top's layout could not follow, so
  it was reverted. The slice's pins must be frozen first.
- The ECO stage failed on the slice (its repair ignored the extracted
  parasitics, and its detailed route routed every net again over the old
  wires), so no level runs it. The partitions' small hold misses wait on it.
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
