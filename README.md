# HORTENSIA-OGU

HORTENSIA-OGU is the occupancy-grid Bayesian updater of a driver-assist SoC,
built as an arrayable ASAP7 macro with a 1.125 GHz or 1.25 GHz core clock. Each instance
holds one 64 x 32-cell tile and up to 4,096 particles. In every frame it moves
the particles, scatters their weights into a predicted mass per cell in four
scatter banks, and fuses that mass with measurement evidence into a clamped
log-odds record per cell. Eight instances abut in a west-to-east row on one
137-bit chain, and an AXI4-Lite port on its own clock sets the parameters.

![Routed ogu macro (run r17, whose layout run r19 rebuilt with the same DEF; `ogu_fast` in runs/ogu_fast_routed.png, run r18)](runs/ogu_routed.png)

The macro comes in two speed grades of the same RTL, each routed to GDS with
its hand-off package and an abutted pair that proves the package:

- `ogu`, with `core_clk` at 889 ps (1.125 GHz);
- `ogu_fast`, with `core_clk` at 800 ps (1.25 GHz), a drop-in for the same
  slot: the same outline, pins on the same tracks, pin-order file and M7
  supply straps.

Release 1.3 holds both grades on the current RTL, and is signed off by run
r19 (`runs/r19_clean_release.rst`): one `make signoff SIGNOFF_ARGS=--release`
in a clean clone of commit `9d71cbf` with an empty HOME. It built both grades
and both pairs from synthesis to GDS, with every ECO round and the `leaf`,
`trim` and `vt` stages, and gave `SIGNOFF PASS` under the release bars at all
four levels: `ogu` (30 checks), `ogu_pair` (29), `ogu_fast` (30) and
`ogu_fast_pair` (29). Every check of the project's own passed on both grades
in the same run. Nothing is listed in `signoff/pending`. The layouts have the
same DEF and netlist as those of runs r17 (`ogu`) and r18 (`ogu_fast`), and
sign-off's figures equal those in `runs/signoff.csv`. Every figure below is
run r19's.

RTL freeze: both grades harden the RTL of commit `3f1c881` with `LANES` = 4
and a die of 243.0 x 121.5 um, which a starting utilisation of 54% gives. Its
one change from the RTL frozen at `527f125` clears the evidence count on the
edge at which send ends, for the failing test `test_evidence_turn`. A change
to `rtl/` needs a reason from a report, a review finding or a failing test.

The SRAM views are characterised at the typical corner only. Their timing at
SS and FF carries a 10% derate, and the SRAM part of the power that the IR
analysis spreads over the grid is a fixed figure, so every timing figure on an
SRAM path and every IR figure below is an estimate.

| Target | Limit, `ogu` / `ogu_fast` | `ogu`, run r19 | `ogu_fast`, run r19 | Check |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV 5%, 3% uncertainty | 889 / 800 ps | worst setup slack +3.5 ps | worst setup slack +4.0 ps | sign-off |
| Hold at SS and FF | no negative slack | +27.0 ps at SS, +5.1 ps at FF in the functional mode, +4.8 ps at FF in shift | +23.6 ps at SS, +5.0 ps at FF in the functional mode, +5.0 ps at FF in shift | sign-off |
| Control clock | 1,778 ps | met | met | sign-off |
| Tile throughput at 4 lanes | 2,400 cycles | 2,073 cycles | 2,073 cycles at 0.800 ns | sign-off bench (test=workload) |
| Bench coverage | 90% of lines and branches | 99.7% of lines, 99.8% of branches | 99.7% of lines, 99.8% of branches | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off |
| Bench clocks | the control clock at its own period, asynchronous to the core clock | every test at fourteen clock settings: 489 and 321 runs pass | every test at fourteen clock settings: 489 and 321 runs pass | `make bench-clocks` |
| Outline | W = 2 H, 54% start | 243.0 x 121.5 um, 53.9% at start | 243.0 x 121.5 um, 53.9% at start | `make check-layout` |
| Pins | chain west and east on matched tracks, rest north, south empty; `ogu_fast` equal to release 1.0's | 137 matched pairs, south empty, VDD and VSS on M7 | equal to release 1.0's: 413 abstract pins and 466 lines of pin order, south empty, VDD and VSS on M7 | `make check-layout` |
| Signal layers | M1 to M7 | M2 to M7 used | M2 to M7 used | sign-off |
| SLVT share | at most 35% | 2.58% of 44,976 cells | 2.51% of 46,172 cells | `make check-layout` |
| Routing | no overflow, no DRC | no overflow, 0 router and 0 DRC markers | no overflow, 0 router and 0 DRC markers | sign-off |
| Clock insertion, every corner | 350 ps | 211.2 to 281.9 ps at SS | 219.4 to 289.6 ps at SS | `make clock-figures` |
| Clock skew, every corner | 80 ps | 70.7 ps at SS, 69.7 at TT, 70.9 at FF | 70.2 ps at SS, 65.2 at TT, 65.3 at FF | `make clock-figures` |
| West and east port registers | within 25 ps | 22.4 ps at SS, 17.1 at TT, 17.2 at FF | 18.2 ps at SS, 13.8 at TT, 14.4 at FF | `make clock-figures` |
| Clock-pin slew at TT | 60 ps | 38.2 ps | 36.0 ps | sign-off |
| Static IR drop in the block | 1.2% / 1.1% | 0.78% on VDD and 1.05% on VSS at 31.7 mW (estimate) | 0.88% on VDD and 0.83% on VSS at 35.3 mW (estimate) | sign-off |
| Timing models against the layout, two drives | within 10 ps | worst 1.11 ps at SS, 0.68 at TT, 0.57 at FF | worst 2.79 ps at SS, 1.74 at TT, 1.26 at FF | `make liberty-vs-extracted` |
| Abutted pair on the models | setup and hold at SS and FF | setup +13.1 ps at SS, hold +11.1 ps at SS, +16.1 at TT and +12.5 at FF | setup +2.3 ps at SS, hold +8.4 ps at SS, +3.6 at TT and +0.7 at FF | pair sign-off |
| Abutted pair, flat | setup and hold at SS, hold at FF | setup +3.59 ps and hold +10.27 ps at SS, hold +5.08 ps at FF; the link +340.8 ps of setup, +175.7 ps of hold at SS and +75.0 ps at FF | setup +1.93 ps and hold +7.89 ps at SS, hold +0.39 ps at FF; the link +303.7 ps of setup, +165.3 ps of hold at SS and +70.5 ps at FF | `make pair-flat-timing` |
| Pair IR drop, bumps to M7 | 0.8% / 0.9% | 0.77% on VDD and 0.53% on VSS at 63.7 mW (estimate) | 0.86% on VDD and 0.59% on VSS at 70.8 mW (estimate) | pair sign-off |
| Scan flush | every chain | 8 chains, 7,087 flops pass | 8 chains, 7,087 flops pass | `make scan-flush` |
| Four-state reset | no control output unknown | pass | pass | `make reset-four-state` |
| `scan_en` | within its 2,000 ps bound | 7,176 paths, the latest 597.3 ps after the pin at SS, +1,402.7 ps of slack | 7,176 paths, the latest 581.4 ps after the pin at SS, +1,418.6 ps of slack | sign-off (shift mode) |

Known weaknesses, the two surviving mutants among them, are listed in
`doc/verification.rst` and `doc/release.rst`. `make GRADE=ogu_fast ...`
builds the speed grade with the same flow scripts in `build/ogu_fast`, its
package in `build/handoff/ogu_fast` and its pair `ogu_fast_pair` in
`build/ogu_fast_pair`; `doc/plan.rst` (section Speed grade `ogu_fast`) gives
its budgets, and `doc/integration.rst` what differs between the grades.

CI, with the early sign-off of all four levels, passed in 1,686 s on commit
`c6b3bed`.

## Hand-off package

`make handoff` builds, from the final `ogu` database, the folder
`build/handoff/ogu` that the chip team receives: the GDS, the abstract LEF,
the late and early Liberty models at SS, TT and FF, the netlist, the SPEF,
one SDC for each mode, the pin-order file and a manifest with each file's
checksum, the commit and the run (`RUN=name`). The `ogu_pair` level reads the
macro from that folder alone. `make handoff GRADE=ogu_fast` builds the speed
grade's package, `build/handoff/ogu_fast`, with the same file names, from
which `ogu_fast_pair` is built. `doc/integration.rst` tells you how to use
them.

## Tools

You need the installed tools below. The sign-off is the installed `signoff`
command (version 1.6d), which this repository configures in `signoff/` and
never copies or wraps.

| Tool | Use |
|---|---|
| `signoff` | sign-off checks: bench, mutants, coverage, timing, layout, decks |
| `yosys` with `read_slang` | synthesis |
| `openroad` | floorplan, power grid, placement, clock tree, routing, ECO, views |
| `sta` | Liberty comparison and flat timing of the pair |
| `klayout` | GDS streaming with the platform's layer map |
| `iverilog` (Icarus) | scan flush and four-state reset simulation |
| `verilator` | bench runs (through `signoff`, and `make bench-clocks`) |
| `python3` | reference model and case generator |
| `convert` (ImageMagick) | the layout pictures of the run records |
| ASAP7 platform of OpenROAD-flow-scripts | libraries, LEFs and SRAM views, read where they lie (`$FLOW_HOME/platforms/asap7`) |

## Use

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs `signoff run signoff/ogu.toml --only lock,design,bench,coverage,mutants`
and, beside it, for each grade the flow through global placement with the
floorplan check and the early sign-off run on the placed database. CI builds
no hand-off package, so it synthesises `ogu_pair` with each `ogu` as a black
box that has the ports of its RTL (`build/ogu_pair_early/synth.v`) and runs
the early sign-off of both pairs on that netlist. `make ci-early-pair` runs
this part alone. Without the macro's Liberty, the pairs' early runs do not
judge the paths into and out of the macros. The goals are judged by `make signoff`, because the outline goal is
measured on the routed layout. Other targets, each for release 1.0 unless
you add `GRADE=ogu_fast`, which builds and checks the 800 ps grade in
`build/ogu_fast`, `build/handoff/ogu_fast`, `build/ogu_fast_pair` and
`build/ogu_fast/checks`:

| Target | Result |
|---|---|
| `make synth` | `build/ogu/synth.v` and `build/ogu/synth_stat.txt` |
| `make floorplan`, `pdn`, `place`, `repair`, `detail`, `scan`, `cts`, `clock`, `groute`, `route`, `eco`, `eco2`, `eco3`, `leaf`, `vt`, and `eco4` and `trim` for `ogu_fast` | one checkpoint each, `build/ogu/<n>_<stage>.odb` |
| `make finish`, `make gds` | `build/ogu/final.odb`, `final.def`, `final.v` and `final.gds` |
| `make views` | abstract LEF, late and early Liberty at SS, TT and FF, netlist, SPEF, SDC and pin-order file in `build/ogu/views/` |
| `make handoff` | the hand-off package in `build/handoff/ogu/`: GDS, the views above, one SDC a mode and a manifest (`RUN=name` records the run) |
| `make handoff-check` | the abstract and model checks on the package as shipped |
| `make check-layout`, `clock-figures`, `scan-flush`, `reset-four-state`, `liberty-vs-extracted` | the project's own checks, in `build/checks/` |
| `make bench-clocks` | every test of both testbenches at fourteen clock settings, in `build/checks/bench_clocks/` |
| `make throughput` | tile cycles of random and lattice tiles at two, three and four lanes, in `build/throughput/summary.txt`; a measurement, not a check |
| `make pair-gds` | the `ogu_pair` level in `build/ogu_pair/` |
| `make signoff` | both grades and their pairs built side by side from synthesis to GDS, each grade signed off as soon as it is built: `signoff run` on its two levels and every project check of the grade, with `build/signoff/summary.txt` (`SIGNOFF_ARGS=--release` applies the release bars) |
| `make check` | the floorplan and scan check on the placed database |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make prior-table` | regenerates `rtl/ogu_prior_rom.sv` |
| `make picture` | `runs/ogu_placed.png` from the last detailed placement |
| `make picture-routed` | `runs/<grade>_routed.png` from the routed database |

A stage is redone only when the content of its inputs changes. Each OpenROAD
stage of `ogu` runs at 8 threads and each of `ogu_fast` at 7, so that both
grades build side by side on 15 cores and each repeats exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the review record, integration notes, the verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macros |
| `tb/` | the testbenches of the macro and the pair, and of the scan flush and reset checks |
| `model/` | the bit-exact reference model and the prior-table generator |
| `tests/cases/` | generated test inputs and expected results, with their generator |
| `tests/faults/` | damaged inputs that the project's own checks must reject |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and the layout picture |
