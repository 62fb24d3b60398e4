# Geislingen-MCE

Geislingen-MCE is the multicast expansion and reduction engine of a 64-port
scale-up GPU switch. Four expansion slices each take multicast loads and
stores from 16 ports, send one translated replica to every member of the
request's group, count the members' completions and return one merged
completion. Load data is summed in sixteen BF16 lanes by one shared combiner.
The top level holds the APB registers, table programming and the links between
the partitions. The target is ASAP7 at 1.06 GHz (0.943 ns) at the slow corner.

![Routed slice](runs/mce_slice_route.png)

The slice's final GDS (run `mce_slice`, final stage, in runs/README.rst);
the combiner's is `runs/mce_combiner_route.png`.

## Targets and measured results

Each figure names its run: `signoff` runs by their output folder, flow runs
by their row in runs/README.rst. The function figures come from commit
bb458fc and, for the mutants, 461cf68; coverage from a9e44e2 (the frozen
RTL). The partitions' layout figures come from their full sign-off runs
(`build/signoff/mce_slice`, `build/signoff/mce_combiner`) on the layouts
that the flow of commit f7c4eca built. Every timing figure rests on the SRAM
views, which are typical-only, so it is an estimate. Both partitions are
routed and signed off in full (with misses); the top's global route had not
ended when this was written.

| Target | Goal | Measured | Run |
|---|---|---|---|
| replicas on the four egress links, store window | at least 98% | 100% | `signoff --only bench`, workload |
| load completions into the combiner, all slices | at least 98% | 100% | same |
| load completions, one slice alone | at least 98% | 100% | same, slice_reduce |
| request to first replica | at most 5 cycles | 4 | every run with egress always ready |
| last store completion to requester completion | at most 4 cycles | 3 | every run with rsp always ready |
| testbench | ten runs pass, under 40 s together | pass, 10.6 s of runs | `signoff --only bench` |
| coverage | 90% lines and branches | 98.9% and 98.5% | `signoff --only coverage`, build/so_cov_freeze |
| mutants, top draw | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `signoff --only mutants` at 461cf68 |
| mutants, slice draw | 85%, 70% in control | 24 of 30 (80%), 16 of 20 | build/signoff/mce_slice: **missed** |
| slice setup at SS after routing | slack 0 | -0.037 ns, 72 endpoints (`rsp_ready` to the response output gates) | build/signoff/mce_slice: **missed** |
| slice hold at FF after routing | slack 0 | -0.0045 ns, 24 scan links | build/signoff/mce_slice: **missed** |
| slice port register skew | within 5% of the period | 53.8 ps at SS (47.15 allowed), 41.8 at TT, 38.7 at FF | build/signoff/mce_slice: **missed at SS** |
| slice static IR drop | 0.8% | 1.03% (VDD), 1.01% (VSS) | build/signoff/mce_slice: **missed** |
| slice DRC and LVS | no error beyond a stock block's | 2 M5 spacing markers, 1 M4 routing marker; LVS clean (0 shorts, 0 opens) | build/signoff/mce_slice: **DRC missed** |
| slice gate-level simulation and equivalence | pass | every run passes on the final netlist; final equals synthesized | build/signoff/mce_slice |
| slice power | | 31.8 mW on the workload at TT | build/signoff/mce_slice |
| combiner setup at SS after routing | slack 0 | +0.011 ns | build/signoff/mce_combiner |
| combiner hold at FF after routing | slack 0 | -0.0024 ns, 7 endpoints | build/signoff/mce_combiner: **missed** |
| combiner static IR drop | 0.8% | 1.90% (VDD), 1.82% (VSS) | build/signoff/mce_combiner: **missed** |
| combiner DRC, LVS, mutants | | DRC and LVS clean; 2 M5 routing markers at the clock pin; mutants pass; power 41.7 mW | build/signoff/mce_combiner: **routing missed** |
| top | slack 0 | -0.239 ns setup, -0.064 ns hold after its clock tree | top, clock tree (runs/top_route.rst); not routed |
| slice outline | 3:2 at 44% | 152.7 x 101.8 um core, 44% at the floorplan, 53.1% routed | slice, final stage: **missed** (hold buffers) |
| combiner outline | square at 52% | 123.7 x 123.7 um core, 52% at the floorplan, 61.2% routed | combiner, final stage: **missed** (hold buffers) |
| top outline | 2:1, channels at most 12 um | 503.82 x 251.91 um, channels 11.87 to 11.99 um | top, spare width in the west margin |
| binding cut of the top | at most 75% full | 66% on the global route of the previous outline, 69% by count | runs/mce_top_place.rst |
| SLVT share | at most 32% of cells | 1.6% (slice), 4.7% (combiner), 2.0% (top) | stage summaries |
| cells | about 106,000 with 24 SRAMs | 160,562 synthesized; 4 x 46,363 + 61,210 + 26,162 = 272,824 after repair, 24 SRAMs | stage summaries: **missed** |

## Status

RTL freeze: the RTL is frozen from commit a9e44e2 (doc/index.rst). A later
RTL change needs a reason from a report, a review or a failing test.

Closed: the specification (doc/), the Murphi models of the protocol
(`make model`: six runs pass and thirteen variants that remove a rule fail as
they should), the Python reference model, the RTL of every unit at full size,
the self-checking testbench with all its figures met, coverage and mutants in
CI (coverage from the freeze on), the flow of every level from synthesis to
GDS in make (`make final-LEVEL`, one script and database a stage, with
partition views and an ECO stage for the top), and the project's own checks:
scan shift (`make scan-shift-LEVEL`), four-state check (`make xcheck`), flat
timing (`make flat-timing`) and target measurements (`make measure`), each
seen to fail on a bad input.

Done in this pass for both partitions: routed, GDS, full `signoff run` in
both modes (build/signoff/mce_slice and build/signoff/mce_combiner, each
first `SIGNOFF FAIL` on the general pending rows of the earlier list; every
failing item is now listed in signoff/pending with its figure, and the
slice's run again with that list ends `SIGNOFF OPEN mce_slice: 20 passed;
open: mutants, rtl, structure, routing, ir, drc, slack, clocks`), scan shift
on their final netlists (8,974 and 9,647 flops, pass). Gate-level
simulation, equivalence, LVS, electrical, crossings, constraints,
placement and power pass at both; the combiner also meets setup (+0.011 ns)
and passes DRC and its mutants. `make final-mce_combiner` stops at the
detailed route, which ended with 2 markers; its final stage was run by its
script on that database (runs/route_partitions.rst).

Open, each with its figure in signoff/pending:

- The top has no detailed route: it was built on views of the partitions'
  global-route databases, its clock tree spread the top's own registers over
  261 ps (-0.239 ns setup), and its global route's overflow iterations did
  not converge (runs/top_route.rst). No flat timing or four-state check on
  final netlists has run, since those need every level's final netlist.
- The slice misses setup by 37 ps (`rsp_ready` into the response output
  clock gates), hold by 4.5 ps, port register skew at SS by 6.7 ps, IR drop
  (1.03% against 0.8%) and has 3 DRC or routing markers; its ECO stage has
  not run. Its draw of mutants catches 24 of 30 against 85%, and 759
  registers' next states differ from the RTL in the `rtl` check (not
  analysed yet); 67 constant outputs and 64 unread inputs lack `[[allow]]`
  entries.
- The combiner misses hold by 2.4 ps (7 endpoints) and IR drop (1.90%
  against 0.8%), has 2 M5 routing markers at its clock pin, 24 constant
  outputs without `[[allow]]`, and a `scan_out` port without a buffer.
- Cells: 272,824 after repair against about 106,000, and utilization above
  the floorplan targets: about 12,500 of each slice's cells and 11,000 of the
  combiner's are hold buffers, mostly on scan links that are stitched by
  location before the clock tree. Stitching by clock leaf after the tree is
  the planned remedy; it has not been tried. Freeing the kit's delay cells
  for hold repair changed nothing: repair chose `BUFx2` every time.
- The four-state check read `scan_out[0..5]` unknown after reset on placed
  netlists; the top's ECO stage gates every `scan_out` with `test_mode`, but
  has not run.
- The partitions' port budgets use an estimated top wire delay of 0.5 ps/um;
  the top's placement showed 483 ps on the east column's `rsp` wires against
  the 200 ps that the slice's budget leaves.
- Three surviving mutants of the top's draw, and two more of the control
  draw, are listed in doc/verification.rst with the reason that no port
  shows them.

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
