# Geislingen-MCE

Geislingen-MCE is the multicast expansion and reduction engine of a 64-port
scale-up GPU switch. Four expansion slices each take multicast loads and
stores from 16 ports, send one translated replica to every member of the
request's group, count the members' completions and return one merged
completion. Load data is summed in sixteen BF16 lanes by one shared combiner.
The top level holds the APB registers, table programming and the links between
the partitions. The target is ASAP7 at 1.06 GHz (0.943 ns) at the slow corner.

![Placed top level](runs/mce_top_place.png)

The placed top: four slices in two rows, the combiner in the centre column
(run `mce_top_place`, partitions as abstracts).

## Targets and measured results

Each figure names its run: `signoff` runs by their output folder, flow runs
by their row in runs/README.rst. The function figures come from commit
bb458fc and, for the mutants, 461cf68. Every timing figure rests on the SRAM views, which are
typical-only, so it is an estimate. Every level is placed; the combiner has
also been through its clock tree and global route. No level is routed, has a
GDS or has had a whole sign-off run yet.

| Target | Goal | Measured | Run |
|---|---|---|---|
| replicas on the four egress links, store window | at least 98% | 100% | `signoff --only bench`, workload |
| load completions into the combiner, all slices | at least 98% | 100% | same |
| load completions, one slice alone | at least 98% | 100% | same, slice_reduce |
| request to first replica | at most 5 cycles | 4 | every run with egress always ready |
| last store completion to requester completion | at most 4 cycles | 3 | every run with rsp always ready |
| testbench | ten runs pass, under 40 s together | pass, 10.6 s of runs | `signoff --only bench` |
| coverage | 90% lines and branches | 98.9% and 98.5% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `signoff --only mutants` at 461cf68 |
| slice, placed setup at SS | WNS no worse than -0.047 ns | -0.001 ns | slice, admission select kept whole |
| combiner, placed setup at SS | WNS no worse than -0.047 ns | -0.001 ns | combiner, final RTL and synthesis script (2c22872) |
| top's own logic, placed setup at SS | WNS no worse than -0.047 ns | +0.212 ns | top, spare width in the west margin (6291b6a) |
| slice outline | 3:2 at 44% | 152.7 x 101.8 um core, 44% at the floorplan, 44.8% placed | slice, admission select kept whole |
| combiner outline | square at 52% | 123.7 x 123.7 um core, 52% at the floorplan, 53.9% placed | same |
| top outline | 2:1, channels at most 12 um | 503.82 x 251.91 um, channels 11.87 to 11.99 um | top, spare width in the west margin |
| binding cut of the top | at most 75% full | 66% on the global route of the previous outline, 69% by count now | runs/mce_top_place.rst |
| SLVT share | at most 32% of cells | under 1% at every level | placement summaries |
| cells | about 106,000 with 24 SRAMs | 4 x 27,888 + 43,905 + 5,105 = 160,562 synthesized, 24 SRAMs | first synthesis of each level |
| 1.06 GHz at SS with OCV, hold at FF, after routing | slack 0 | not run | |
| static IR drop | 0.8% a partition, 2.2% at the top | not run | |
| DRC and LVS | no error beyond a stock block's | not run | |

## Status

Closed: the specification (doc/), the Murphi models of the protocol
(`make model`: six runs pass and thirteen variants that remove a rule fail as
they should), the Python reference model, the RTL of every unit at full size,
the self-checking testbench with all its figures met, coverage and mutants in
CI, and the flow through placement of every level on its designed floorplan,
with placed setup slack within the goal at each level.

Open, each with its figure in signoff/pending where the sign-off command
judges it:

- No level is routed, and none has a GDS, extracted parasitics or a whole
  `signoff run`. The pending list names every check that has nothing to
  read until then. The stages after placement exist for the partitions
  (`make cts-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `final-LEVEL`): the
  combiner's clock tree left -10 ps of setup and -28 ps of hold, its global
  route had no overflow and -80 ps of setup at SS, and its detailed route was
  stopped unfinished after a first pass with 15,735 violations
  (runs/route_combiner.rst). The fill, GDS and slice stages have not run.
- Cell counts are well above the plan's estimates: the slice synthesizes to
  27,888 cells against 19,000 and the combiner to 43,905 against 20,000. The
  sixteen BF16 adders take about 20,000 cells, and half of every slice's
  cells are flops or the inverters that the ASAP7 scan flop's inverted
  output needs. `LANES` stays 16, because 8 lanes (34,226 cells) would halve
  the reduction rate (doc/combiner.rst).
- The top's global route overflowed (211,943) over the partitions, where the
  router counts only about half of M7; the cut itself was 66% full. The flow
  has no global-route stage for the top yet.
- The partitions' port budgets use an estimated top wire delay of 0.5 ps/um,
  not a measured one.
- The combiner's placed utilization is 53.9% against 52%, from the repair
  buffers that placement adds; the floorplan sizes it at 52%.
- Some slice inputs (`rsp_ready`) reach registers through a few gates rather
  than directly; timing holds, within 2 ps at placement.
- Three surviving mutants of the draw, and two more of the control draw,
  are listed in doc/verification.rst with the reason that no port shows them.

The two late changes are not started.

## Building and testing

The test command, run by CI, is

    make ci

It runs the reference model's tests, the unit benches, `signoff run` on the
top's function checks (lock, design, bench, mutants) and the partitions'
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
