# Nidd-TOPO

Nidd-TOPO is the calorimeter topological clustering block of a radiation-tolerant trigger processor ASIC, in IHP SG13G2 at 120.24 MHz. It takes one event of 1,024 tower energies every 288 core cycles, ranks the 32 most significant seeds, grows them through a programmable neighbour table on four growth engines that share eight claim banks, and sends one 64-bit record per cluster, in rank order, exactly 560 cycles after the event's first word. The block holds 15 SRAM macros and is set up over AHB-Lite, with memory BIST through a JTAG TAP.

![Routed layout of run r09 after the timing ECO](doc/layout.png)

Routed layout of run r09 after the timing ECO, drawn by `make picture`. Standard cells are grey and brighter where they are denser, fill cells are left out, and each macro is outlined and named by its master. Metal5 straps are orange lines and TopMetal1 straps cyan lines, one pixel wide each. Pins on Metal3 are white and pins on Metal2 magenta, each with a tick out of the die. The floorplan chapter shows two windows of the same layout at the scale of single cells, the crossbar strip under Regions and macros and the notch corner under Pins.

Static IR drop under the virus workload, run r09, drawn by `make ir-maps` (black none, yellow the rail's worst, white squares the feed points, cyan cross the worst pin; the worst drop of each 50 um bin is in `doc/ir_vdd.csv` and `doc/ir_vss.csv`):

![IR drop of VDD](doc/ir_vdd.png) ![IR drop of VSS](doc/ir_vss.png)

## Targets and results

The design is signed off. One `make signoff` from a clean checkout of commit f8d85ec with an empty build folder (run r09, 33 minutes at eight threads) rebuilt the layout from the RTL, ended with SIGNOFF PASS (30 checks passed, 4 not applicable), and then passed the project's own clock report, the scan, reset, BIST and BIST-with-stuck-bits simulations on the final netlist, the notch pin check and the hand-off views' check. The figures below are from that run unless the last column says otherwise. The commits after f8d85ec change documents, run records, pictures and make targets that do not touch the layout.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 8.316 ns at the slow corner with 5% OCV and 0.25 ns uncertainty | +0.138 ns worst over every mode and corner, extracted | sign-off, run r09 |
| Recovery and removal | met | met in every mode and corner | sign-off, run r09 |
| Hold, including SRAM inputs (R11) | met at every corner | +0.074 ns worst | sign-off, run r09 |
| Static IR drop | 1.6% per rail at the virus power (2% at 1.25 times it) | VDD 1.10% (13.2 mV), VSS 1.27% (15.2 mV) | sign-off, run r09 |
| Power, virus workload | | 147.9 mW (typical corner; SRAMs 58.6 mW from their typical views) | sign-off, run r09 |
| Growth efficiency under the power virus | at least 0.85 of peak | 0.860 (293.71 of 341.33 towers per window) | bench `+test=virus` in sign-off, run r09 |
| Cells | about 32,000 planned, 96,000 logic cells in synthesis at most | 90,159 cells in synthesis, 86,115 logic cells, 116,931 placed with fill | sign-off size check, run r09 |
| SRAM macros | 15 | 15 | run r09 |
| Die | at most 9,015,275 um2 (locked outline) | 3,797.76 by 2,373.84 um, 9,015,275 um2 | sign-off goals, run r09 |
| DRC, LVS, antennas, routing | clean | KLayout DRC pass (extra rules left out, see below), LVS pass, 0 antenna faults, 0 router markers in sign-off's check | sign-off, run r09 |
| Core clock tree | | 2.317 ns mean insertion, 0.291 ns spread at the slow corner | `make clock-report`, run r09 |
| Equivalence of synthesis to the RTL | proved | EQUIVALENT (two jobs) | `make equiv-rtl` in CI on commit f90d89a |
| Coverage | 90% of lines and branches | 98.1% of lines, 95.5% of branches | sign-off, run r09 |
| Mutants | 85% caught | 28 of 30 (93.3%), control logic 19 of 20 (95%) | sign-off, run r09 |
| Records per event, dense event | all 32 | 32, the last four truncated (28 complete, as the plan's growth gives) | bench `+test=dense` in sign-off, run r09 (listed miss) |

Figures come from the run named in the last column (runs/ and its table, runs/runs.csv). Run r09's records are in `runs/r09_release.rst`; the grid and routing work that led to it is in `runs/g08_grid_redesign.rst` and `runs/r08_grid_and_congestion.rst`. What is not closed, or was not checked:

- Global routing still ends with 23 tracks of overflow, one track on each of 23 gcell edges beside the lower edge of claim bank 6, and detailed routing starts from there. It clears its own markers in three rounds. Fifteen floorplan, keep-out and grid tries took the overflow from 920 to 23 tracks but not to zero (`signoff/pending`, design review L10).
- The router's own check counts 66 markers, one at each tower input pin on the notch edges, which it counts against the die outside the L. This is a fault of the router's notch model (`signoff/pending`, reason starting 'tool:'); `make notch-pins` stands in and passes.
- The dense event's last four clusters are truncated, which the specified growth gives: an engine grows its clusters in pairs, and 28 seven-tower clusters fit in the window (`signoff/pending`, runs/t08_mutants_and_dense_event.rst).
- Two mutants of the general draw survive in sign-off, in the BIST collars of one claim bank and one FIFO, which only a faulty memory can show. `tests/mbist_fault` at RTL and `make bist-fault-sim` on the netlist catch both.
- The kit's extra DRC rules are left out of the sign-off configuration (`[decks] extra_rules = false`) because they take over an hour on one core. `make drc-extra` runs them on the signed-off GDS in a folder of its own; its result is in `runs/r09_release.rst`. Sign-off does not check metal density, the flow adds no metal fill, and no density check was run.
- The drop limit is the whole 2% at 1.25 times the virus power, so the chip's own grid up to the taps adds to the block's 1.59% (VSS) there; `doc/integration.rst` gives the split.

## Release 1.0

Release 1.0 is the RTL and layout of commit f8d85ec. One `make signoff` from a clean checkout of that commit with an empty build folder gave SIGNOFF PASS and the figures above (run r09), and `signoff run --release` on its layout gave SIGNOFF PASS as a release (runs/r09_release.rst). The hand-off views (`make views`: merged GDS, scan-inserted netlist with and without supply ports, L-shaped abstract, a timing model and SPEF for each corner, the mode SDCs) are built from that layout, and `doc/integration.rst` tells the chip how to use them. Later commits change only documents, records, pictures and make targets that do not touch the layout.

## Use

The project needs the installed `signoff` command, which makes every sign-off check, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names, with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the model's tests, the bench in sign-off, synthesis, floorplan and placement with the flow checks and their planted faults, the floorplan check and its faults, the early sign-off on the placed design, the netlist simulations, the proofs of the synthesized netlist against the RTL and of the placed netlist against the synthesized one, and bad netlists rejected by both proofs |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make model` | The two Murphi models of the claim protocol (outside CI) |
| `make picture` | A layout picture from the placed DEF, or from another stage's with `PICTURE_STAGE` (the one above is `PICTURE_STAGE=eco`) |
| `make cts`, `make grt`, `make route`, `make finish`, `make eco` | The layout stages after placement, each saving a database and DEF; finish writes the GDS and the extracted parasitics, and eco repairs the last timing misses on the finished layout, which sign-off reads |
| `make ir-maps` | The drop maps of both rails from the last whole sign-off run, with their bin tables |
| `make ir-estimate`, `make grid-trial` | The static drop of both rails estimated on a saved stage at the last sign-off run's instance powers, and a grid script tried on a stage's cells (run record g08) |
| `make views` | The hand-off views from the ECO database: GDS, netlists, abstract, a timing model and SPEF for each corner and the mode SDCs, with their check |
| `make drc-extra` | The kit's DRC deck with its extra rules on the signed-off layout |
| `make signoff` | The whole level from a clean checkout to GDS, the sign-off command, then the project's clock report, the scan, reset, BIST and BIST-with-stuck-bits simulations on the final netlist, the notch pin check and the hand-off views |

`python3 model/gen_cases.py` writes the test cases in `tests/cases/` from the reference model. `tb/run.sh` runs the top-level bench in both simulators, and `tests/unit/*/run.sh` the unit benches.

## Documents

- `doc/plan.rst`: the specification of the block as a design, with its timeline, pipeline, floorplan and budgets
- `doc/interface.rst`: ports, registers, record format, resets and what happens when requests meet
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: what the chip top must provide
- `doc/floorplan.rst`, `doc/constraints.rst`, `doc/control.rst`, `doc/claim_protocol.rst`, `doc/model.rst`: the chapters behind the plan
- `runs/`: the table of runs and a record of each run that decided something
