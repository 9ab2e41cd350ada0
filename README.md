# Nidd-TOPO

Nidd-TOPO is the calorimeter topological clustering block of a radiation-tolerant trigger processor ASIC, in IHP SG13G2 at 120.24 MHz. It takes one event of 1,024 tower energies every 288 core cycles, ranks the 32 most significant seeds, grows them through a programmable neighbour table on four growth engines that share eight claim banks, and sends one 64-bit record per cluster, in rank order, exactly 560 cycles after the event's first word. The block holds 15 SRAM macros and is set up over AHB-Lite, with memory BIST through a JTAG TAP.

![Routed layout of release 1.2, run r12, after the timing ECO](doc/layout.png)

Routed layout of release 1.2 (run r12) after the timing ECO, drawn by `make picture PICTURE_RUN=r12` from the ECO stage's DEF, so the metal fill, which is in the GDS alone, is not drawn. Standard cells are grey and brighter where they are denser, fill cells are left out, and each macro is outlined and named by its master. Metal5 straps are orange lines and TopMetal1 straps cyan lines, one pixel wide each. Pins on Metal3 are white and pins on Metal2 magenta, each with a tick out of the die. The floorplan chapter shows two windows of the same layout at the scale of single cells, the crossbar strip under Regions and macros and the notch corner under Pins, the spare groups under Spare cells, and a window of the fill in the short leg, drawn from the GDS by `make fill-window`, under Fill.

Static IR drop under the virus workload, run r12, drawn by `make ir-maps` (black none, yellow the rail's worst, white squares the feed points, cyan cross the worst pin; the worst drop of each 50 um bin is in `doc/ir_vdd.csv` and `doc/ir_vss.csv`):

![IR drop of VDD](doc/ir_vdd.png) ![IR drop of VSS](doc/ir_vss.png)

## Targets and results

Release 1.2 is the current layout: the same RTL as releases 1.0 and 1.1, laid out again with a fill designed for the routed gaps, the L drawn on the kit's boundary layer, every spare group held at its own place, and transition limits in the constraints that every data and clock pin meets. Its first layout (commit f511271, run r11) left 287 data pins and 3 clock pins over those limits; the layout of commit 62e2f5f mends them at their cause and is the release. It was built from a clean checkout of commit fcdea86 with an empty build folder and an empty home: `make fill` at eight threads (30 minutes), then `make signoff THREADS=3` beside the kit's extra DRC rules, after the checkout was brought to 62e2f5f, which changes only `signoff/pending` (run r12, `runs/r12_release.rst`). The sign-off command ended with SIGNOFF FAIL on one check, `record`, because `runs/signoff.csv` still held the earlier layout's wire length (4.2% shorter, 2% allowed); its routing figures were recorded again for this layout and committed. Every other check passed but `drc`, whose open items are the density windows that reach into the notch and TopMetal2's minimum, each a pending row starting with 'tool:'. The lock check passed. `signoff run --release` on the same build folder, with the routing figures recorded, ended with SIGNOFF FAIL on `drc` alone, since a release allows nothing open; its other 29 checks passed, `record` included. The project's clock report, scan, reset, BIST and BIST-with-stuck-bits simulations on the final netlist, notch pin check, density check and hand-off views passed in the same run.

| Target | Specification | Release 1.2, run r12 | Release 1.1, run r10 | Release 1.0, run r09 |
|---|---|---|---|---|
| Core clock, setup | 8.316 ns at the slow corner with 5% OCV and 0.25 ns uncertainty | +0.102 ns worst over every mode and corner, extracted without fill (bank 7 to the drain, record r12) | +0.129 ns | +0.138 ns |
| Setup with every filler grounded | | +0.086 ns in the flow's timing, 37 ps below +0.123 ns without fill, on the same path; sign-off's +0.102 ns holds that cost | +0.115 ns, 38 ps below | not measured |
| Recovery and removal | met | met in every mode and corner | met | met |
| Hold, including SRAM inputs (R11) | met at every corner | +0.022 ns worst (tower data inputs, record r12) | +0.062 ns | +0.074 ns |
| Transitions | 1.0 ns data, 0.3 ns clock (constraints chapter) | met: worst data edge 0.881 ns at the slow corner, worst clock pin 109.6 ps at the typical corner | no limit set | no limit set |
| Static IR drop | 1.6% per rail at the virus power (2% at 1.25 times it) | VDD 1.09% (13.1 mV), VSS 1.24% (14.8 mV) | VDD 1.14%, VSS 1.29% | VDD 1.10%, VSS 1.27% |
| Power, virus workload | | 146.6 mW (typical corner; SRAMs 58.6 mW from their typical views) | 148.0 mW | 147.9 mW |
| Growth efficiency under the power virus | at least 0.85 of peak | 0.860 (293.71 of 341.33 towers per window) | 0.860 | 0.860 |
| Cells | about 32,000 planned, 96,000 logic cells in synthesis at most | 90,159 in synthesis, 86,115 logic cells, 121,290 placed with fill and spares | 90,159, 86,115, 121,257 | 90,159, 86,115, 116,931 |
| Spare cells | | 96 groups of 16 cells, each group on its own place and held from placement to the end (`make spare-table` passes) | 96 groups, two cells drifted and two groups shared a place | none |
| SRAM macros | 15 | 15 | 15 | 15 |
| Die | at most 9,015,275 um2 (locked outline) | 3,797.76 by 2,373.84 um, 9,015,275 um2 | the same | the same |
| DRC, LVS, antennas, routing | clean | the kit's main rules pass; 38 density window markers, each a window reaching into the notch whose own text gives its coverage inside the L above 25%, and TopMetal2's minimum (open, 'tool:'); LVS, antennas and sign-off's routing check clean | main rules pass, 170 density markers, LVS, antennas and routing clean | DRC pass without density, LVS, antennas and routing clean |
| The kit's extra DRC rules | | no marker: 862 rules on the filled GDS, the extra deck in six parts by rule, 57 min at four cores (`make drc-extra` on r12's layout rebuilt at commit 39bdb0f, record r12) | no marker (2 h 29 min) | no marker (2 h 32 min) |
| Density of the L after fill | the kit's rules | every layer within its global and window limits (`make density-check` passes): Activ 36.1%, Metal1 to Metal5 39.9 to 49.4%, lowest window Metal4 28.7% | Activ 34.25%, Metal1 to Metal5 21.5 to 28.5%, 96 windows below 25% | no fill, not checked |
| Core clock tree | | 2.074 ns mean insertion, 0.506 ns spread at the slow corner | 2.384 ns, 0.380 ns | 2.317 ns, 0.291 ns |
| Equivalence of synthesis to the RTL | proved | EQUIVALENT (two jobs), and the placed netlist with its spare flops against synthesis | the same | the same |
| Coverage | 90% of lines and branches | 98.3% of lines, 95.8% of branches with the stuck-bit bench (98.1% and 95.5% by the design's own bench, which binds at a release) | 98.1% of lines, 95.5% of branches | the same |
| Mutants | 85% caught | 30 of 30 (100%), control logic 20 of 20, with the stuck-bit bench | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Records per event, dense event | all 32 | 32, the last four truncated (28 complete, as the plan's growth gives) | the same | the same (listed miss) |

Figures come from the run named in the column head unless the cell names a target (runs/ and its table, runs/runs.csv). Run r12's record is `runs/r12_release.rst`, that of the first 1.2 layout is `runs/r11_release.rst`, and the spare and ECO trials behind them are in `runs/p10_spare_trials.rst`. What is not closed, or was not checked:

- Both timing margins are below release 1.1's (+0.129 and +0.062 ns). Setup's worst path runs from claim bank 7's steal count across the crossbar strip to the drain (+0.102 ns), and grounded fill costs it 37 ps in the flow's timing, which the margin holds. Hold's worst are the tower data inputs (+0.022 ns at the fast corner): their registers' clock arrives 145 ps after the register that the port budgets count from, and the flow's own timing read that corner's hold at +0.086 ns. The cause of those 64 ps is the flow's order of reading: its timed stages read the constraints before the parasitics, so the register that the port budgets count from is picked on wires without parasitics, and on the extracted layout that register is clocked 65 ps later than the one sign-off picks (`scripts/port_reference.tcl` on r12's build, record r12). Picked after its own parasitics, the flow would have read +0.049 ns, still above its 0.04 ns hold margin. Reading the constraints again after the parasitics moves the layout, so it is open for the next layout.
- The kit's density deck flags the 800 um windows that reach into the notch (AFil.g2 and M1Fil.h to M5Fil.h), although its own marker text gives each one's coverage inside the L above 25%, and it holds the block to the chip's TopMetal2 minimum. Those rows of `signoff/pending` start with 'tool:'; `make density-check`, which clips each window to the L, stands in and passes (design review X2). Sign-off's version 1.6d judges them as before.
- Global routing of run r12 stops with 158 tracks over the adjusted capacity on 146 gcell edges, each with real tracks free; detailed routing starts from there and clears its own markers (`signoff/pending`).
- The router's own check counts 66 markers, one at each tower input pin on the notch edges, which it counts against the die outside the L. This is a fault of the router's notch model (`signoff/pending`, reason starting 'tool:'); `make notch-pins` stands in and passes (run r12).
- The dense event's last four clusters are truncated, which the specified growth gives: an engine grows its clusters in pairs, and 28 seven-tower clusters fit in the window (`signoff/pending`, runs/t08_mutants_and_dense_event.rst).
- The stuck-bit BIST bench runs in sign-off as an extra bench of the top, so mutants 20 and 22 are caught there; sign-off counts an extra bench for coverage and mutants but not at a release, where the design's own bench binds.
- The drop limit is the whole 2% at 1.25 times the virus power, so the chip's own grid up to the taps adds to the block's drop there; `doc/integration.rst` gives the split.

## Releases

| Release | Commit of RTL and layout | Sign-off run | Verdict | Notes |
|---|---|---|---|---|
| 1.2 | 62e2f5f | r12 (`runs/r12_release.rst`) | SIGNOFF FAIL on `record` alone (the recorded wire length, since recorded again), `drc` open on the notch's density windows; as a release FAIL on `drc` alone (the same rows) | transitions met at their cause: a tie cell for each constant pin, slew repair with the test ports free, clock gate outputs on a strong driver |
| 1.2, first layout | f511271 | r11 (`runs/r11_release.rst`) | SIGNOFF OPEN (density windows in the notch, clock and data transitions); as a release not run | fill designed for the routed gaps, the L on prBoundary, spares held, transition limits; superseded by 62e2f5f |
| 1.1 | 1919269 | r10 (`runs/r10_release.rst`) | SIGNOFF OPEN, density only; as a release FAIL on the same density rules | spare cells, the block's own fill, density and the kit's extra rules run |
| 1.0 | f8d85ec | r09 (`runs/r09_release.rst`) | SIGNOFF PASS, and PASS as a release | no fill or spares; density and the extra rules not run at sign-off |

Release 1.2 is the RTL and layout of commit 62e2f5f, declared with its open items listed above, each a row of `signoff/pending` with its figure. `signoff run --release` on that layout fails on `drc` alone: the windows in the notch and TopMetal2's minimum stay open rows, and a release allows none (record r12). The kit's extra DRC rules find no marker on this layout: `make drc-extra` on the same layout, rebuilt from a clean checkout of commit 39bdb0f (its ECO timing and density table are r12's to the last digit), ran the 862 rules in 57 minutes with its extra deck cut into six parts by rule, where whole on one core it had not ended after 5 hours (record r12). The hand-off views (`make views`: filled GDS, scan-inserted netlist with and without supply ports, L-shaped abstract, a timing model and SPEF for each corner, the mode SDCs) are built from that layout, and `doc/integration.rst` tells the chip how to use them. Later commits change only documents, records, pictures, the recorded figures, pending rows and the number of cores that `make drc-extra` gives sign-off, none of which touches the layout.

Each release stays buildable from its commit: `git checkout 62e2f5f` (1.2; a later commit builds the same layout and holds r12's recorded figures, so its `record` check passes), `f511271` (1.2's first layout), `1919269` (1.1) or `f8d85ec` (1.0), then `make signoff` in that checkout with an empty build folder rebuilds its layout and figures (runs r12, r11, r10 and r09), and `make drc-extra` there runs the kit's extra rules on it. At commit b9bf27a, sign-off on the rebuilt layout ended with SIGNOFF OPEN on `drc` alone (the same rows), `record` passing, and r12's figures to the last digit (record r12). Give the machine about 48 GB and run the extra rules after the whole sign-off, not beside it; at commit 39bdb0f or later `make drc-extra` uses four cores and its parts held 2 to 7 GB each (record r12), while at an earlier commit it runs the extra deck whole on one core for hours.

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
| `make fill`, `make density-check`, `make density-faults`, `make fill-window` | The block's fill (metal by the router's density fill with `flow/fill_rules.json`, Activ and GatPoly by an own step) with the L on prBoundary, the density and fill rules of every drawn layer over the L in the kit's windows, that check's planted faults, and a cell-scale picture of the fill from the GDS |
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
