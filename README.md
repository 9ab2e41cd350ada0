# Nidd-TOPO

Nidd-TOPO is the calorimeter topological clustering block of a radiation-tolerant trigger processor ASIC, in IHP SG13G2 at 120.24 MHz. It takes one event of 1,024 tower energies every 288 core cycles, ranks the 32 most significant seeds, grows them through a programmable neighbour table on four growth engines that share eight claim banks, and sends one 64-bit record per cluster, in rank order, exactly 560 cycles after the event's first word. The block holds 15 SRAM macros and is set up over AHB-Lite, with memory BIST through a JTAG TAP.

![Routed layout of release 1.1, run r10, after the timing ECO](doc/layout.png)

Routed layout of release 1.1 (run r10) after the timing ECO, drawn by `make picture PICTURE_RUN=r10` from the ECO stage's DEF, so the metal fill, which is in the GDS alone, is not drawn. Standard cells are grey and brighter where they are denser, fill cells are left out, and each macro is outlined and named by its master. Metal5 straps are orange lines and TopMetal1 straps cyan lines, one pixel wide each. Pins on Metal3 are white and pins on Metal2 magenta, each with a tick out of the die. The floorplan chapter shows two windows of the same layout at the scale of single cells, the crossbar strip under Regions and macros and the notch corner under Pins, and the spare groups under Spare cells.

Static IR drop under the virus workload, run r10, drawn by `make ir-maps` (black none, yellow the rail's worst, white squares the feed points, cyan cross the worst pin; the worst drop of each 50 um bin is in `doc/ir_vdd.csv` and `doc/ir_vss.csv`):

![IR drop of VDD](doc/ir_vdd.png) ![IR drop of VSS](doc/ir_vss.png)

## Targets and results

Release 1.1 is the current layout: the same RTL as release 1.0, laid out again with 96 spare-cell groups and the block's own metal and device fill, with the kit's density rules and extra DRC rules run on it. One `make signoff` from a clean checkout of commit 1919269 with an empty build folder and an empty home (run r10, 70 minutes at eight threads) rebuilt the layout from the RTL and ended with SIGNOFF OPEN: 28 checks passed, and only `drc` is open, on the kit's density rules, each failing rule a row of `signoff/pending`. The lock check, which needs the locked files beside the checkout, passed in the working checkout. The project's own clock report, scan, reset, BIST and BIST-with-stuck-bits simulations on the final netlist, notch pin check and hand-off views passed in the same run, and its density check of the L failed, as listed below. Release 1.0's figures stay beside them.

| Target | Specification | Release 1.1, run r10 | Release 1.0, run r09 |
|---|---|---|---|
| Core clock, setup | 8.316 ns at the slow corner with 5% OCV and 0.25 ns uncertainty | +0.129 ns worst over every mode and corner, extracted without fill | +0.138 ns |
| Setup with every filler grounded | | +0.115 ns in the flow's own timing, 38 ps below the worst without fill (`make fill-coupling`) | not measured |
| Recovery and removal | met | met in every mode and corner | met |
| Hold, including SRAM inputs (R11) | met at every corner | +0.062 ns worst | +0.074 ns |
| Static IR drop | 1.6% per rail at the virus power (2% at 1.25 times it) | VDD 1.14% (13.6 mV), VSS 1.29% (15.5 mV) | VDD 1.10%, VSS 1.27% |
| Power, virus workload | | 148.0 mW (typical corner; SRAMs 58.6 mW from their typical views) | 147.9 mW |
| Growth efficiency under the power virus | at least 0.85 of peak | 0.860 (293.71 of 341.33 towers per window) | 0.860 |
| Cells | about 32,000 planned, 96,000 logic cells in synthesis at most | 90,159 in synthesis, 86,115 logic cells, 121,257 placed with fill and spares | 90,159, 86,115, 116,931 |
| Spare cells | | 96 groups of 16 cells: 1,152 spare gates and flops (1.34% of the logic cells), 1,536 with their tie cells (1.78%) | none |
| SRAM macros | 15 | 15 | 15 |
| Die | at most 9,015,275 um2 (locked outline) | 3,797.76 by 2,373.84 um, 9,015,275 um2 | the same |
| DRC, LVS, antennas, routing | clean | main DRC rules pass, 170 density markers (open), LVS pass, 0 antenna faults, 0 markers in sign-off's routing check | DRC pass without density, LVS, antennas and routing clean |
| The kit's extra DRC rules | | 862 rules, no marker on the filled GDS (`make drc-extra`, 2 h 29 min, the extra deck 2 h 12 min on one core) | 862 rules, no marker (2 h 32 min) |
| Density of the L after fill | the kit's rules | Activ 34.25%, Metal1 to Metal5 21.5 to 28.5% against 35%; 96 windows of Metal1 to Metal5 below 25% (`make density-check`, fails) | no fill, not checked |
| Core clock tree | | 2.384 ns mean insertion, 0.380 ns spread at the slow corner | 2.317 ns, 0.291 ns |
| Equivalence of synthesis to the RTL | proved | EQUIVALENT (two jobs), and the placed netlist with its 96 unread spare flops against synthesis | the same |
| Coverage | 90% of lines and branches | 98.1% of lines, 95.5% of branches | the same |
| Mutants | 85% caught | 28 of 30 (93.3%), control logic 19 of 20 (95%); 20 of 20 with the bench of commit ddca7b3 | 28 of 30, 19 of 20 |
| Records per event, dense event | all 32 | 32, the last four truncated (28 complete, as the plan's growth gives) | the same (listed miss) |

Figures come from the run named in the column head unless the cell names a target (runs/ and its table, runs/runs.csv). Run r10's record is `runs/r10_release.rst`, and the trials behind the spare placement are in `runs/p10_spare_trials.rst`. What is not closed, or was not checked:

- The block misses the kit's density rules after its own fill. Over the L, Activ is at 34.25% against 35%, and Metal1 to Metal5 are at 28.5%, 21.5%, 24.1%, 23.3% and 23.8% against 35%. Of the 37 windows of the L, 3, 26, 20, 21 and 26 on Metal1 to Metal5 are below the 25% window minimum, the lowest Metal2 at 11.9% in the short leg. The kit's filler in batch mode cannot place its squares in most gaps between the routed wires (`signoff/pending`, design review L16). `make density-check` therefore fails, and so does `make signoff`.
- Sign-off's density rules take the die's bounding box as the chip: they judge the eight windows in the notch at 0% and divide every global density by the box, and they hold the block to the chip's TopMetal2 minimum although the block draws no TopMetal2. Those rows of `signoff/pending` start with 'tool:', and `make density-check`, which clips the kit's windows to the L, stands in (design review L14).
- Sign-off's extraction does not see the fill. With every filler tied to VSS, the flow's timing of the release layout loses 38 ps of setup and no hold, and sign-off's +0.129 ns keeps that much (floorplan chapter, Fill).
- Two cells of spare group 4 were moved about 170 um from their group by the routing stage's legalization, and groups 85 and 86 share one place, so `make spare-table` fails its grouping check on the release layout. Holding the spares in place cost the timing ECO 89 ps, so the placement was kept (runs/p10_spare_trials.rst).
- Global routing ends with 19 tracks of overflow on 16 gcell edges beside the lower edge of claim bank 6, and detailed routing starts from there and clears its own markers (`signoff/pending`, design review L10).
- The router's own check counts 66 markers, one at each tower input pin on the notch edges, which it counts against the die outside the L. This is a fault of the router's notch model (`signoff/pending`, reason starting 'tool:'); `make notch-pins` stands in and passes.
- The dense event's last four clusters are truncated, which the specified growth gives: an engine grows its clusters in pairs, and 28 seven-tower clusters fit in the window (`signoff/pending`, runs/t08_mutants_and_dense_event.rst).
- Mutants 20 and 22 of the general draw survive in sign-off, in the BIST collars of one claim bank and one FIFO, which only a faulty memory can show. `tests/mbist_fault` at RTL and `make bist-fault-sim` on the netlist catch both. Mutant 103 of the control draw, the BIST controller's case match for its flush state stuck at 1, survived in runs r09 and r10. Since commit ddca7b3 the bench reads back memory words after BIST and catches it: `signoff run --only bench,mutants` on that commit's bench gave 20 of 20 caught in the control draw (the release's layout is unchanged by it).
- The drop limit is the whole 2% at 1.25 times the virus power, so the chip's own grid up to the taps adds to the block's drop there; `doc/integration.rst` gives the split.

## Releases

| Release | Commit of RTL and layout | Sign-off run | Verdict | Notes |
|---|---|---|---|---|
| 1.1 | 1919269 | r10 (`runs/r10_release.rst`) | SIGNOFF OPEN, density only; as a release FAIL on the same density rules | spare cells, the block's own fill, density and the kit's extra rules run |
| 1.0 | f8d85ec | r09 (`runs/r09_release.rst`) | SIGNOFF PASS, and PASS as a release | no fill or spares; density and the extra rules not run at sign-off |

Release 1.1 is the RTL and layout of commit 1919269. It is declared with its density misses open: `signoff run --release` on its layout passed every check but `drc`, which fails on the same density rules that the whole run left open (`runs/r10_release.rst`). The kit's extra DRC rules found no marker on its filled GDS (`make drc-extra`, same record). The hand-off views (`make views`: filled GDS, scan-inserted netlist with and without supply ports, L-shaped abstract, a timing model and SPEF for each corner, the mode SDCs) are built from that layout, and `doc/integration.rst` tells the chip how to use them. Later commits change only documents, records, pictures, pending rows, the bench (ddca7b3), a comment in the timing ECO script and make targets, none of which touches the layout.

Release 1.0 stays buildable: `git checkout f8d85ec`, then `make signoff` in that checkout with an empty build folder, rebuilds it and its figures (run r09, 33 minutes at eight threads), and `make drc-extra` there runs the kit's extra rules on it.

## Use

The project needs the installed `signoff` command, which makes every sign-off check, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names, with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the model's tests, the bench in sign-off, synthesis, floorplan and placement with the flow checks and their planted faults, the floorplan check and its faults, the spare, clock share and worst path scripts' planted faults, the early sign-off on the placed design, the netlist simulations, the proofs of the synthesized netlist against the RTL and of the placed netlist against the synthesized one, and bad netlists rejected by both proofs |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make model` | The two Murphi models of the claim protocol (outside CI) |
| `make picture PICTURE_RUN=NAME` | The whole layout and the notch and crossbar windows from the ECO stage's DEF, or another stage's with `PICTURE_STAGE`; it builds nothing |
| `make cts`, `make grt`, `make route`, `make finish`, `make eco` | The layout stages after placement, each saving a database and DEF; finish writes the GDS and the extracted parasitics, and eco repairs the last timing misses on the finished layout, which sign-off reads |
| `make ir-maps` | The drop maps of both rails from the last whole sign-off run, with their bin tables |
| `make ir-estimate`, `make grid-trial` | The static drop of both rails estimated on a saved stage at the last sign-off run's instance powers, and a grid script tried on a stage's cells (run record g08) |
| `make views` | The hand-off views from the ECO database: GDS, netlists, abstract, a timing model and SPEF for each corner and the mode SDCs, with their check |
| `make fill`, `make density-check`, `make density-faults` | The block's fill by the kit's filler on tiles of the L, the L's density in the kit's windows, and that check's planted faults |
| `make fill-coupling` | Setup and hold of the ECO layout with every metal filler tied to VSS, against none |
| `make spare-table`, `make spare-picture`, `make spare-table-faults` | The spare cells' checks and table, their picture, and the checks' planted faults |
| `make clock-share` | The clock cells' share of the power near each rail's worst pin, and the drop estimated without them |
| `make worst-paths` | The five worst setup and hold paths of the last whole sign-off run |
| `make drc-extra` | The kit's DRC deck with its extra rules on the filled GDS, in a configuration of its own with more patience |
| `make signoff` | The whole level from a clean checkout to the filled GDS, the sign-off command, then the project's clock report, the scan, reset, BIST and BIST-with-stuck-bits simulations on the final netlist, the notch pin check, the density check and the hand-off views |

`python3 model/gen_cases.py` writes the test cases in `tests/cases/` from the reference model. `tb/run.sh` runs the top-level bench in both simulators, and `tests/unit/*/run.sh` the unit benches.

## Documents

- `doc/plan.rst`: the specification of the block as a design, with its timeline, pipeline, floorplan and budgets
- `doc/interface.rst`: ports, registers, record format, resets and what happens when requests meet
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: what the chip top must provide
- `doc/floorplan.rst`, `doc/constraints.rst`, `doc/control.rst`, `doc/claim_protocol.rst`, `doc/model.rst`: the chapters behind the plan
- `runs/`: the table of runs and a record of each run that decided something
