# Nidd-TOPO

Nidd-TOPO is the calorimeter topological clustering block of a radiation-tolerant trigger processor ASIC, in IHP SG13G2 at 120.24 MHz. It takes one event of 1,024 tower energies every 288 core cycles, ranks the 32 most significant seeds, grows them through a programmable neighbour table on four growth engines that share eight claim banks, and sends one 64-bit record per cluster, in rank order, exactly 560 cycles after the event's first word. The block holds 15 SRAM macros and is set up over AHB-Lite, with memory BIST through a JTAG TAP.

![Placed layout](doc/layout.png)

## Targets and results

The design is not signed off. It has been synthesized and placed at full size; clock trees, routing, the GDS and the full sign-off run are the next work, and their figures are not measured yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 8.316 ns at the slow corner with 5% OCV and 0.25 ns uncertainty | +0.86 ns worst slack after placement, on estimated wires and ideal clocks | run p02 |
| Hold | met at the slow and fast corners | -0.57 ns after placement, at SRAM inputs, before hold repair | run p02 |
| Growth efficiency under the power virus | at least 0.85 of peak | 0.860 (293.71 of 341.33 towers per window) | bench `+test=virus` in sign-off, and the reference model |
| Cells | about 32,000 planned, 64,000 ceiling, 96,000 logic cells in synthesis | 90,507 cells, 86,380 logic cells | run s03 |
| SRAM macros | 15 | 15 | run s03 |
| Records per event, dense event | all 32 | 32, the last four truncated | bench `+test=dense` (listed miss) |
| Static IR drop | 1.6% per rail at the virus power | not run | |
| DRC, LVS, antennas | clean | not run | |

Figures come from the commit that added the run record named in the last column (runs/ and its table, runs/runs.csv). What is still open stands in `signoff/pending`.

## Use

The project needs the installed `signoff` command, which makes every sign-off check, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names, with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the model's tests, the bench in sign-off, synthesis, floorplan and placement with the flow checks and their planted faults, the floorplan check and its faults, the early sign-off on the placed design, equivalence of the synthesized and placed netlists, and bad netlists rejected by both proofs (the RTL proof itself is open, see below) |
| `make bench` | `signoff run --only lock,design,bench,mutants` |
| `make model` | The two Murphi models of the claim protocol (outside CI) |
| `make picture` | The layout picture above, from the placed DEF |
| `make signoff` | The whole sign-off run |

`python3 model/gen_cases.py` writes the test cases in `tests/cases/` from the reference model. `tb/run.sh` runs the top-level bench in both simulators, and `tests/unit/*/run.sh` the unit benches.

## Documents

- `doc/plan.rst`: the specification of the block as a design, with its timeline, pipeline, floorplan and budgets
- `doc/interface.rst`: ports, registers, record format, resets and what happens when requests meet
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: what the chip top must provide
- `doc/floorplan.rst`, `doc/constraints.rst`, `doc/control.rst`, `doc/claim_protocol.rst`, `doc/model.rst`: the chapters behind the plan
- `runs/`: the table of runs and a record of each run that decided something
