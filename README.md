# Nidd-TOPO

Nidd-TOPO is the calorimeter topological clustering block of a radiation-tolerant trigger processor ASIC, in IHP SG13G2 at 120.24 MHz. It takes one event of 1,024 tower energies every 288 core cycles, ranks the 32 most significant seeds, grows them through a programmable neighbour table on four growth engines that share eight claim banks, and sends one 64-bit record per cluster, in rank order, exactly 560 cycles after the event's first word. The block holds 15 SRAM macros and is set up over AHB-Lite, with memory BIST through a JTAG TAP.

![Placed layout](doc/layout.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.316 ns at the slow corner, 5% OCV, 0.25 ns uncertainty | not yet timed after placement repair | |
| Growth efficiency under the power virus | at least 0.85 of peak | 0.860 (reference model) | m01, model |
| Cells | about 32,000 planned, 64,000 ceiling | 132,179 at first synthesis | s01 |
| SRAM macros | 15 | 15 | s01 |
| Static IR drop | 1.6% per rail at the virus power | not yet run | |

Nothing is signed off yet. The open items stand in `signoff/pending`.

## Use

The project needs the installed `signoff` command (the sign-off of every check), the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the bench in sign-off, synthesis, floorplan, placement, the flow checks and their faults, the early sign-off, and equivalence of the placed netlist |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | The two Murphi models of the claim protocol (outside CI) |
| `make signoff` | The whole sign-off run |

`python3 model/gen_cases.py` writes the test cases in `tests/cases/` from the reference model, and `python3 -m pytest model` runs the model's own tests.

## Documents

- `doc/plan.rst`: the specification of the block as a design, with its timeline, pipeline, floorplan and clocking
- `doc/interface.rst`: ports, registers, record format and what happens when requests meet
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
