# Nidd-TOPO

Nidd-TOPO is the calorimeter topological clustering block of a radiation-tolerant trigger processor ASIC, in IHP SG13G2 at 120.24 MHz. It takes one event of 1,024 tower energies every 288 core cycles, ranks the 32 most significant seeds, grows them through a programmable neighbour table on four growth engines that share eight claim banks, and sends one 64-bit record per cluster, in rank order, exactly 560 cycles after the event's first word. The block holds 15 SRAM macros and is set up over AHB-Lite, with memory BIST through a JTAG TAP.

![Routed layout after the timing ECO](doc/layout.png)

Static IR drop of VDD under the virus workload, run r07, drawn by `make ir-maps` (black none, yellow worst): ![IR drop of VDD](doc/ir_vdd.png)

## Targets and results

The design is not signed off: the static IR drop misses its limit on both rails. Everything else that sign-off checks passes on the routed, filled and extracted layout after the timing ECO (run r07, layout from commit a5f8987): setup, hold, recovery and removal in every mode at every corner, slews and loads, DRC, LVS, antennas, routing, equivalence, crossings, gate-level simulation, coverage and mutants. The RTL is frozen (see the plan's section on RTL freeze for the outline it gives). What is open stands in `signoff/pending` and in the design review table's later findings.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 8.316 ns at the slow corner with 5% OCV and 0.25 ns uncertainty | +0.119 ns worst over every mode and corner, extracted | sign-off, run r07, commit a5f8987 |
| Recovery and removal | met | met in every mode and corner | sign-off, run r07, commit a5f8987 |
| Hold, including SRAM inputs (R11) | met at every corner | +0.073 ns worst | sign-off, run r07, commit a5f8987 |
| Growth efficiency under the power virus | at least 0.85 of peak | 0.860 (293.71 of 341.33 towers per window) | bench `+test=virus` in sign-off, run r07 |
| Cells | about 32,000 planned, 96,000 logic cells in synthesis at most | 90,159 cells in synthesis, 86,115 logic cells | sign-off size check, run r07 |
| SRAM macros | 15 | 15 | run r07 |
| Power, virus workload | | 147.7 mW (typical corner) | sign-off, run r07, commit a5f8987 |
| Static IR drop | 1.6% per rail at the virus power | VDD 1.73%, VSS 2.14% (open) | sign-off, run r07, commit a5f8987 |
| DRC, LVS, antennas | clean | KLayout DRC pass (extra rules left out), LVS pass, 0 antenna faults | sign-off, run r07, commit a5f8987 |
| Core clock tree | | 2.618 ns mean insertion, 0.460 ns spread at the slow corner | `make clock-report`, commit a5f8987 |
| Equivalence of synthesis to the RTL | proved | EQUIVALENT (two jobs, 30 s) | `make equiv-rtl`, commit 7d5d621, in CI |
| Coverage | 90% of lines and branches | 98.1% of lines, 95.5% of branches | sign-off, run r07 |
| Mutants | 85% caught | 28 of 30 (93.3%), control logic 19 of 20 | mutants check alone, run t08, commit 2e2bd99 |
| Records per event, dense event | all 32 | 32, the last four truncated (28 complete, as the plan's growth gives) | bench `+test=dense` (listed miss) |

Figures come from the run named in the last column (runs/ and its table, runs/runs.csv), made on the layout built from the commit named. Run r07's slack check failed only on six pending rows that no longer had a miss under them, which were then taken out of `signoff/pending`. Open items besides `signoff/pending`:

- The static IR drop (VDD 1.73%, VSS 2.14% against 1.6%) did not move when the TopMetal1 and Metal5 straps were doubled in width. Most of it builds up along the TopMetal1 strap under each of the five feed points (runs/r06_grid_and_timing_eco.rst), and the next grid spreads each feed's current near its tap.
- Detailed routing started with 2,225 tracks of global-route overflow left. It ended clean apart from 66 markers in the router's own check, every one a tower input pin on the notch's inner edges that the router counts against the die outside the L. Sign-off's routing and DRC checks pass.
- The kit's extra DRC rules are left out of sign-off (`[decks] extra_rules = false`), as they run over an hour on one core at this size, and sign-off does not check metal density.
- Two mutants of the general draw survive, in the BIST collars of one claim bank and one FIFO, which only a faulty memory can show. The stuck-bit simulation in `tests/mbist_fault` catches both, outside the sign-off bench. The dense event's last four clusters are truncated, which the specified growth gives: an engine grows its clusters in pairs, and 28 seven-tower clusters fit in the window (runs/t08_mutants_and_dense_event.rst).

## Use

The project needs the installed `signoff` command, which makes every sign-off check, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names, with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the model's tests, the bench in sign-off, synthesis, floorplan and placement with the flow checks and their planted faults, the floorplan check and its faults, the early sign-off on the placed design, the netlist simulations, the proofs of the synthesized netlist against the RTL and of the placed netlist against the synthesized one, and bad netlists rejected by both proofs |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make model` | The two Murphi models of the claim protocol (outside CI) |
| `make picture` | A layout picture from the placed DEF, or from another stage's with `PICTURE_STAGE` (the one above is `PICTURE_STAGE=eco`) |
| `make cts`, `make grt`, `make route`, `make finish`, `make eco` | The layout stages after placement, each saving a database and DEF; finish writes the GDS and the extracted parasitics, and eco repairs the last timing misses on the finished layout, which sign-off reads |
| `make ir-maps` | The drop maps of both rails from the last whole sign-off run |
| `make signoff` | The whole level from a clean checkout to GDS, the sign-off command, then the project's clock report and the scan, reset and BIST simulations on the final netlist |

`python3 model/gen_cases.py` writes the test cases in `tests/cases/` from the reference model. `tb/run.sh` runs the top-level bench in both simulators, and `tests/unit/*/run.sh` the unit benches.

## Documents

- `doc/plan.rst`: the specification of the block as a design, with its timeline, pipeline, floorplan and budgets
- `doc/interface.rst`: ports, registers, record format, resets and what happens when requests meet
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: what the chip top must provide
- `doc/floorplan.rst`, `doc/constraints.rst`, `doc/control.rst`, `doc/claim_protocol.rst`, `doc/model.rst`: the chapters behind the plan
- `runs/`: the table of runs and a record of each run that decided something
