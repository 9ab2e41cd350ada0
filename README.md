# Nidd-TOPO

Nidd-TOPO is the calorimeter topological clustering block of a radiation-tolerant trigger processor ASIC, in IHP SG13G2 at 120.24 MHz. It takes one event of 1,024 tower energies every 288 core cycles, ranks the 32 most significant seeds, grows them through a programmable neighbour table on four growth engines that share eight claim banks, and sends one 64-bit record per cluster, in rank order, exactly 560 cycles after the event's first word. The block holds 15 SRAM macros and is set up over AHB-Lite, with memory BIST through a JTAG TAP.

![Placed layout](doc/layout.png)

Static IR drop of VDD under the virus workload, run r05 (black none, yellow worst): ![IR drop of VDD](doc/ir_vdd.png)

## Targets and results

The design is not signed off. It has been taken from a clean checkout to a routed, filled and extracted layout and a merged GDS, and the whole sign-off command has been run on it in every mode at every corner (runs r04 and r05). The RTL is frozen (see the plan's section on RTL freeze for the outline it gives). What is open stands in `signoff/pending` and in the design review table's later findings.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 8.316 ns at the slow corner with 5% OCV and 0.25 ns uncertainty | -0.063 ns on 3 of 46,584 endpoints, extracted (open) | sign-off, run r04, commit 237d426 |
| Recovery from core_rst_n | met | -0.025 ns on 1 of 1,372 endpoints (open) | sign-off, run r04, commit 237d426 |
| Hold, including SRAM inputs (R11) | met at every corner | +0.070 ns worst; +0.288 ns at the slow corner | sign-off, run r04, commit 237d426 |
| Growth efficiency under the power virus | at least 0.85 of peak | 0.860 (293.71 of 341.33 towers per window) | bench `+test=virus` in sign-off, run r04 |
| Cells | about 32,000 planned, 96,000 logic cells in synthesis at most | 90,159 cells, 86,115 logic cells | sign-off size check, run r04 |
| SRAM macros | 15 | 15 | run r04 |
| Power, virus workload | | 150.2 mW (typical corner) | sign-off, run r04 |
| Static IR drop | 1.6% per rail at the virus power | VDD 1.72%, VSS 2.04% (open) | sign-off, run r05, commit 237d426 |
| DRC, LVS, antennas | clean | KLayout DRC pass (extra rules left out), LVS pass, 0 antenna faults | sign-off, run r04 |
| Coverage | 90% of lines and branches | 98.1% of lines, 95.5% of branches | sign-off, run r04 |
| Mutants | 85% caught | 27 of 30 (90%) | sign-off, run r04 |
| Records per event, dense event | all 32 | 32, the last four truncated | bench `+test=dense` (listed miss) |

Figures come from the run named in the last column (runs/ and its table, runs/runs.csv), made on the layout built from the commit named. Open items besides `signoff/pending`:

- The project's own equivalence proof of the synthesized netlist against the RTL (`make equiv-rtl`) gives no answer (INCONCLUSIVE after 18 minutes, 333 registers unpaired). CI runs its fault cases but not the proof. Sign-off's own RTL check passes.
- After filler the router's own check counts 66 shorts on Metal2 and Metal3, which sign-off's routing and DRC checks do not find; the difference is not yet explained.
- Detailed routing started with 3,535 tracks of global-route overflow left.
- The kit's extra DRC rules are left out of sign-off (`[decks] extra_rules = false`), as they run over an hour on one core at this size.
- Three mutants survive (the BIST compare without a faulty memory, and a rare engine slot state), and the dense event's last four clusters are truncated.

## Use

The project needs the installed `signoff` command, which makes every sign-off check, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names, with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the model's tests, the bench in sign-off, synthesis, floorplan and placement with the flow checks and their planted faults, the floorplan check and its faults, the early sign-off on the placed design, the netlist simulations, equivalence of the synthesized and placed netlists, and bad netlists rejected by both proofs (the RTL proof itself is open, see below) |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make model` | The two Murphi models of the claim protocol (outside CI) |
| `make picture` | The layout picture above, from the placed DEF |
| `make cts`, `make grt`, `make route`, `make finish` | The layout stages after placement, each saving a database and DEF; finish writes the GDS and the extracted parasitics |
| `make signoff` | The whole level from a clean checkout to GDS, the sign-off command, then the project's clock report and the scan, reset and BIST simulations on the final netlist |

`python3 model/gen_cases.py` writes the test cases in `tests/cases/` from the reference model. `tb/run.sh` runs the top-level bench in both simulators, and `tests/unit/*/run.sh` the unit benches.

## Documents

- `doc/plan.rst`: the specification of the block as a design, with its timeline, pipeline, floorplan and budgets
- `doc/interface.rst`: ports, registers, record format, resets and what happens when requests meet
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: what the chip top must provide
- `doc/floorplan.rst`, `doc/constraints.rst`, `doc/control.rst`, `doc/claim_protocol.rst`, `doc/model.rst`: the chapters behind the plan
- `runs/`: the table of runs and a record of each run that decided something
