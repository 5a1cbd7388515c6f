# HORTENSIA-OGU

HORTENSIA-OGU is the occupancy-grid Bayesian updater of a driver-assist SoC,
built as an arrayable ASAP7 macro with a 1.125 GHz core clock. Each instance
holds one 64 x 32-cell tile and up to 4,096 particles. In every frame it moves
the particles, scatters their weights into a predicted mass per cell in four
scatter banks, and fuses that mass with measurement evidence into a clamped
log-odds record per cell. Eight instances abut in a west-to-east row on one
137-bit chain, and an AXI4-Lite port on its own clock sets the parameters.

![Placed ogu macro (run r3)](runs/ogu_placed.png)

The macro is placed, scan-stitched and clock-tree built, but not yet routed,
and it is **not signed off**. Every
figure below comes from commit `54b5658` or the runs named beside it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV 5%, 3% uncertainty | 889 ps | worst setup slack +3.1 ps, TNS 0, ideal clocks, placed | r3 (`runs/`) |
| Control clock | 1,778 ps | met in the same run | r3 |
| Tile throughput at 4 lanes | 2,400 cycles | 2,073 cycles | `signoff run --only bench`, test=workload,seed=1 |
| Bench coverage | 90% of lines and branches | 99.7% of lines, 99.8% of branches | `signoff run --only mutants,coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | same run |
| Chain pass-through latency | 3 cycles, every beat | 3 cycles, checked on every beat of every bench run | bench |
| Outline | W = 2 H, 54% start | 243.0 x 121.5 um, 53.9% | r3 |
| Pins | chain west and east on matched tracks, rest north, south empty | 137 matched pairs on M4/M6, south empty | r3, `make check` |
| Signal layers | M1 to M7 | M1 to M7 | r3, `make check` |
| SLVT share | at most 35% | 0% (LVT 32.5%, RVT 67.5%) | r3 |
| Size | about 50,000 placed cells | 45,698 standard cells (40,542 logic) at `LANES` = 4 | r3, `runs/size.rst` |
| Clock insertion, skew, port registers | 350, 80, 25 ps | 344.8, 73.5, 22.5 ps at SS, placement estimates; 38 clock pins above 60 ps slew | r4 (`make cts`) |
| Setup and hold after the tree | no negative slack | setup +10.0 ps SS; hold +17.0 ps SS, +2.4 ps FF | r4 |
| Static IR drop | 1.2% in the block | not measured: not routed | |
| Timing models, abutted pair | within 10 ps, pair closes | not built | |

What is closed: the specification, the reference model, the RTL at full size,
the testbench (twelve runs passing, mutants above their bars), the constraints
in both modes, and the flow through detailed placement with its floorplan
check, and first scan and clock-tree stages (run r4). What is open stands in
`signoff/pending`: clock-pin slew, routing, the hand-off views, the `ogu_pair` level and every sign-off
check that needs a routed database.

## Tools

You need the installed tools below. The sign-off is the installed `signoff`
command (version 1.6d), which this repository configures in `signoff/` and
never copies or wraps.

| Tool | Use |
|---|---|
| `signoff` | sign-off checks: bench, mutants, coverage, timing, layout, decks |
| `yosys` with `read_slang` | synthesis |
| `openroad` | floorplan, power grid, placement, repair |
| `verilator` | bench runs (through `signoff`) |
| `python3` | reference model and case generator |
| ASAP7 platform of OpenROAD-flow-scripts | libraries, LEFs and SRAM views, read where they lie (`$FLOW_HOME/platforms/asap7`) |

## Use

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs `signoff run signoff/ogu.toml --only lock,design,bench,goals,coverage,mutants`, the
flow through global placement with the floorplan check, and the early sign-off
run on the placed database. Other targets:

| Target | Result |
|---|---|
| `make synth` | `build/ogu/synth.v` and `build/ogu/synth_stat.txt` |
| `make floorplan`, `pdn`, `place`, `repair`, `detail`, `scan`, `cts` | one checkpoint each, `build/ogu/<n>_<stage>.odb` |
| `make check` | the floorplan and scan check on the placed database |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make prior-table` | regenerates `rtl/ogu_prior_rom.sv` |
| `make picture` | `runs/ogu_placed.png` from the last detailed placement |

A stage is redone only when the content of its inputs changes. Each OpenROAD
stage runs at 8 threads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the review record, integration notes, the verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macros |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the prior-table generator |
| `tests/cases/` | generated test inputs and expected results, with their generator |
| `tests/faults/` | damaged inputs that the project's own checks must reject |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and the layout picture |
