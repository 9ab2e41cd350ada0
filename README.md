# Nidd-TOPO

Nidd-TOPO is the calorimeter topological clustering block of a radiation-tolerant trigger processor ASIC, in IHP SG13G2 at 120.24 MHz. It takes one event of 1,024 tower energies every 288 core cycles, ranks the 32 most significant seeds, grows them through a programmable neighbour table on four growth engines that share eight claim banks, and sends one 64-bit record per cluster, in rank order, exactly 560 cycles after the event's first word. The block holds 15 SRAM macros and is set up over AHB-Lite, with memory BIST through a JTAG TAP.

![Routed layout of run r18 after the timing ECO](doc/layout.png)

Routed layout of run r18 (release 1.7's RTL and placement) after the timing ECO, drawn by `make picture PICTURE_RUN=r18` from the ECO stage's DEF, so the metal fill, which is in the GDS alone, is not drawn. Standard cells are grey and brighter where they are denser, fill cells are left out, and each macro is outlined and named by its master. Metal5 straps are orange lines and TopMetal1 straps cyan lines, one pixel wide each. Pins on Metal3 are white and pins on Metal2 magenta, each with a tick out of the die. The floorplan chapter shows two windows of the same layout at the scale of single cells, the crossbar strip under Regions and macros and the notch corner under Pins, the spare groups under Spare cells, and a window of the fill in the short leg, drawn from the GDS by `make fill-window`, under Fill.

Static IR drop under the virus workload, run r18, drawn by `make ir-maps` (black none, yellow the rail's worst, white squares the feed points, cyan cross the worst pin; the worst drop of each 50 um bin is in `doc/ir_vdd.csv` and `doc/ir_vss.csv`):

![IR drop of VDD](doc/ir_vdd.png) ![IR drop of VSS](doc/ir_vss.png)

## Targets and results

The current layout is run r18 (`runs/r18_clock_trunks.rst`), built by `make signoff` from a clean clone of commit bd08e66 with an empty build folder and home. It has release 1.7's RTL, synthesis, floorplan and placement, and mends one fault of release 1.7's layout: 32 pins of the clock trees were over the constraints' 0.3 ns limit on clock paths at the slow corner (worst 0.3775 ns at `clkbuf_3_5__f__001117_/A`), on the long root nets of large gated trees, where the routed edge was up to 1.4 times the tree builder's estimate. Every tree buffer whose loads see more than 0.19 ns on estimated wires now takes the strongest buffer (30 in run r18), and no clock net pin is over the limit at either corner (worst 0.287 ns at the slow corner, 12.6 ps under it). Sign-off's electrical check does not report that limit, so the clock report in `make signoff` now times every clock net pin at both corners and fails on any over it; on run r17's layout it fails with the same 32 pins. The bench gained two checks, each of which an RTL fault of one line had passed: the case `branching` in `+test=backlog`, whose trees make the backlog count hold claims of every engine, and 48 memory BIST starts among ordinary register accesses in `+test=control`, none of which may be refused. The sign-off command ended SIGNOFF OPEN on `size` (100,742 logic cells) and `drc` (the notch's density windows and TopMetal2's minimum, 'tool:' rows); its other 28 checks passed, `lock` and `record` among them. Of the project's steps, the port check failed on the AHB inputs' hold at the fast corner, which the flow reads 6.1 ps kinder than sign-off against the check's 5 ps (`port_check_ahb`); all others passed. Setup is +0.288 ns and hold +0.106 ns. The release run was not made, and run r18 is not declared a release.

Release 1.7 is the layout of run r17 (`runs/r17_release.rst`). It mends one fault of release 1.6's RTL and one of its layout, and lays the block out again. The BIST controller now takes the core reset on `core_clk` edges: a flop that the reset clears, however short it is, is followed by two more, and every register of the controller is cleared synchronously from the second, on the third or fourth edge after the reset falls. busy, done, refused and fail therefore change only on clock edges, so every status word for the TAP is loaded either whole before the clear or cleared after it, and the paths from those registers to the word are ordinary timed paths (control chapter, memory BIST and status through the TAP). Every read of MBIST_STATUS after a core reset shows either the whole word from before it or the cleared word, the cleared one from about ten `tck` cycles after the reset is asserted. The status crossing bench now gives each source bit of the word its own delay of 0.2 to 0.8 ns on its way to the word and asserts 320 core resets within the last nanosecond before a load edge; on release 1.6's RTL 92 (Verilator) and 102 (four-state simulator) of its reads were mixed words, and now none is. A start is now also refused in the two core cycles after the block becomes idle (interface chapter, when requests meet). Each port buffer is now fixed on the free site nearest its pin before legalization, which had pushed the buffer of `twr_data[34]` 38.26 um away beside the notch corner's placement blockage; the farthest is now 13.8 um, and the floorplan check holds every port buffer within 35 um on the placed layout, in CI. The layout was built in a clean clone with an empty build folder and an empty home, from the RTL and scripts of commit 6b59efe, by `make place` and `make fill` at eight threads (record r17 says how the clone was brought to that commit), and `make signoff` then ran on it at 2fef3f3 (which adds the sign-off record, the benches and the floorplan check, none of them an input of the layout): the sign-off command, then the project's clock report, port check, port table, netlist simulations, notch pin check, density check and hand-off views. The sign-off command ended with SIGNOFF OPEN on `size` (100,742 logic cells) and `drc` (the density windows that reach into the notch and TopMetal2's minimum, 'tool:' rows); its other 27 checks passed, `record` included, and `lock`, which needs the lock folder beside the checkout, passed in a run of its own on the same build. Of the project's steps, the port check failed on the AHB inputs' hold at the fast corner, which the flow reads 8.5 ps kinder than sign-off against the check's 5 ps (`port_check_ahb`); all others passed. Setup is +0.314 ns and hold +0.105 ns, and global routing ends 34 tracks over capacity (710 in run r16). The release run (`signoff run --release`) on the same build, with the lock folder beside the checkout, ended SIGNOFF FAIL on `size` and `drc` alone (the same rows, which a release may not leave open); its other 28 checks passed, `lock` and `record` included.

| Target | Specification | Run r18 (bd08e66) | Release 1.7, run r17 | Release 1.6, run r16 | Release 1.5, run r15 | Release 1.4, run r14 |
|---|---|---|---|---|---|---|
| Core clock, setup | 8.316 ns at the slow corner with 5% OCV and 0.25 ns uncertainty | +0.288 ns worst over every mode and corner, extracted without fill (the cluster table's correction tower register to an entry of correction lane 0, record r18) | +0.314 ns worst over every mode and corner, extracted without fill (the cluster table's correction rank register to an entry of correction lane 0, record r17) | +0.146 ns worst over every mode and corner, extracted without fill (the growth unit's phase register to growth engine 1's ready list, record r16) | +0.220 ns worst over every mode and corner, extracted without fill (the drain's stop notice to growth engine 0's ready-queue clock gate, record r15) | +0.299 ns worst over every mode and corner, extracted without fill (claim bank 3's steal count to the drain, record r14) |
| Setup with every filler grounded | | not measured for this layout | +0.221 ns in the flow's timing, 92 ps below +0.313 ns without fill (`make fill-coupling`, record r17) | not measured for this release | not measured for this release | +0.193 ns in the flow's timing, 105 ps below +0.298 ns without fill, 83 ps of it clock skew on the worst path; sign-off's +0.299 ns holds that cost |
| Recovery and removal | met | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner |
| Hold, including SRAM inputs (R11) | met at every corner | +0.106 ns worst (register paths padded to the timing ECO's 0.105 ns, record r18) | +0.105 ns worst (register paths padded to the timing ECO's 0.105 ns, record r17) | +0.108 ns worst (register paths padded to the timing ECO's 0.105 ns, record r16) | +0.116 ns worst (register paths padded to the timing ECO's 0.105 ns; tower inputs +0.166 ns, record r15) | +0.108 ns worst (register paths padded to the timing ECO's 0.105 ns; tower inputs +0.139 ns, record r14) |
| Transitions | 1.0 ns data, 0.3 ns clock (constraints chapter) | met: no clock net pin over 0.3 ns at either corner (worst 0.287 ns at the slow corner, `make clock-report`), no data pin over 1.0 ns in sign-off's electrical check (worst 0.794 ns at the slow corner), worst register clock pin 106.1 ps at the typical corner (record r18) | not met: 32 clock net pins over 0.3 ns at the slow corner (worst 0.3775 ns, `make clock-report` on the layout rebuilt from its commit, record r18), which sign-off's electrical check does not report; no data pin over 1.0 ns (worst 0.797 ns at the slow corner), worst register clock pin 107.5 ps at the typical corner (record r17) | no data pin over its limit in sign-off's electrical check (worst 0.796 ns at the slow corner), which does not report the clock limit, so clock net pins were not measured against 0.3 ns, worst register clock pin 112.4 ps at the typical corner (record r16) | no data pin over its limit in sign-off's electrical check (worst 0.797 ns at the slow corner), which does not report the clock limit, so clock net pins were not measured against 0.3 ns, worst clock pin 117.0 ps at the typical corner | no data pin over its limit in sign-off's electrical check (worst an SRAM data input, 0.437 ns at the slow corner), which does not report the clock limit, so clock net pins were not measured against 0.3 ns, worst clock pin 107.2 ps at the typical corner |
| Static IR drop | 1.6% per rail at the virus power (2% at 1.25 times it) | VDD 1.15% (13.7 mV), VSS 1.31% (15.7 mV) | VDD 1.16% (13.9 mV), VSS 1.38% (16.5 mV) | VDD 1.13% (13.6 mV), VSS 1.20% (14.4 mV) | VDD 1.15% (13.8 mV), VSS 1.24% (14.9 mV) | VDD 1.13% (13.5 mV), VSS 1.31% (15.8 mV) |
| Power, virus workload | | 146.3 mW (typical corner; SRAMs 58.6 mW from their typical views) | 146.7 mW (typical corner; SRAMs 58.6 mW from their typical views) | 147.2 mW (typical corner) | 146.4 mW (typical corner; SRAMs 58.6 mW from their typical views) | 145.9 mW (typical corner; SRAMs 58.6 mW from their typical views) |
| Growth efficiency under the power virus | at least 0.85 of peak with four engines on the model's virus case (plan, throughput section) | 0.860 (293.71 of 341.33 towers per window) | 0.860 (293.71 of 341.33 towers per window) | 0.860 (293.71 of 341.33 towers per window) | 0.860 (293.71 of 341.33 towers per window) | 0.860 (293.71 of 341.33 towers per window) |
| Cells | about 32,000 planned, 96,000 logic cells in synthesis at most | 106,094 in synthesis, 100,742 logic cells, over the 96,000 limit (pending row: the cluster table's correction ports), 143,104 placed with fill and spares | 106,094 in synthesis, 100,742 logic cells, over the 96,000 limit (pending row: the cluster table's correction ports), 144,201 placed with fill and spares | 106,332 in synthesis, 100,455 logic cells, over the 96,000 limit (pending row: the cluster table's correction ports; 97,454 at high synthesis effort, whose layout overflowed, record r16), 148,351 placed with fill and spares | 106,212 in synthesis, 99,331 logic cells, over the 96,000 limit (pending row: the cluster table's correction ports), 143,212 placed with fill and spares | 90,159 in synthesis, 86,115 logic cells, 123,606 placed with fill and spares |
| Spare cells | | 96 groups of 16 cells, each on its own place and held to the end (`make spare-table` passes on the ECO stage) | 96 groups of 16 cells, each on its own place and held to the end (`make spare-table` passes) | 96 groups of 16 cells, each on its own place and held to the end (`make spare-table` passes) | 96 groups of 16 cells, each on its own place and held to the end (`make spare-table` passes) | 96 groups of 16 cells, each on its own place and held to the end (`make spare-table` passes) |
| SRAM macros | 15 | 15 | 15 | 15 | 15 | 15 |
| Die | at most 9,015,275 um2 (locked outline) | the same, the frozen outline | the same, the frozen outline | the same, the frozen outline | the same, held to the frozen outline (53.9% utilization at the floorplan) | the same |
| Utilization at the floorplan | 52% (50.5 to 53.5% by the floorplan check) | 53.8%, over the band (listed miss `floorplan_utilization`), run r17's floorplan and placement | 53.8%, over the band (listed miss `floorplan_utilization`) | 53.9%, over the band (listed miss `floorplan_utilization`) | 53.9% (the check's band then 50.5 to 55%) | the outline sized for 52% |
| DRC, LVS, antennas, routing | clean | the kit's main rules pass; 33 density window markers, each a window reaching into the notch, and TopMetal2's minimum (open, 'tool:'); LVS, antennas and sign-off's routing check clean | the kit's main rules pass; 33 density window markers, each a window reaching into the notch, and TopMetal2's minimum (open, 'tool:'); LVS, antennas and sign-off's routing check clean | the kit's main rules pass; 33 density window markers, each a window reaching into the notch, and TopMetal2's minimum (open, 'tool:'); LVS, antennas and sign-off's routing check clean | the kit's main rules pass; 32 density window markers, each a window reaching into the notch, and TopMetal2's minimum (open, 'tool:'); LVS, antennas and sign-off's routing check clean | the kit's main rules pass; 32 density window markers, each a window reaching into the notch, and TopMetal2's minimum (open, 'tool:'); LVS, antennas and sign-off's routing check clean |
| The kit's extra DRC rules | | no marker beyond the same 33 density windows and TopMetal2's minimum: 862 rules with the extra deck on the filled GDS (`make drc-extra` after the whole sign-off, 77 minutes, record r18) | no marker beyond the same 33 density windows and TopMetal2's minimum: 862 rules with the extra deck on the filled GDS (`make drc-extra` after the whole sign-off, 60 minutes, record r17) | not run for this release | not run for this release | no error in any of the six extra parts of the deck (`make drc-extra` on the release build, record r14); the command's verdict not recorded |
| Density of the L after fill | the kit's rules | every layer within its global and window limits (`make density-check` passes): Activ 36.5%, Metal1 to Metal5 38.7 to 48.5%, lowest window Metal2 27.01% | every layer within its global and window limits (`make density-check` passes): Activ 36.5%, Metal1 to Metal5 38.8 to 48.6%, lowest window Metal2 27.13% | every layer within its global and window limits (`make density-check` passes): Activ 36.6%, Metal1 to Metal5 38.6 to 48.0%, lowest window Metal2 26.95% | every layer within its global and window limits (`make density-check` passes): Activ 36.5%, Metal1 to Metal5 38.8 to 48.8%, lowest window Metal4 27.3% | every layer within its global and window limits (`make density-check` passes): Activ 36.1%, Metal1 to Metal5 41.4 to 50.4%, lowest window Metal2 31.2% |
| Core clock tree | | 2.281 ns mean insertion, 0.406 ns spread at the slow corner | 2.359 ns mean insertion, 0.368 ns spread at the slow corner | 2.784 ns mean insertion, 0.636 ns spread at the slow corner | 2.422 ns mean insertion, 0.503 ns spread at the slow corner | 2.409 ns mean insertion, 0.525 ns spread at the slow corner |
| Equivalence of synthesis to the RTL | proved | EQUIVALENT (two jobs), and the placed netlist against synthesis | EQUIVALENT (two jobs), and the placed netlist against synthesis | EQUIVALENT (two jobs), and the placed netlist against synthesis | EQUIVALENT (two jobs), and the placed netlist against synthesis | EQUIVALENT (two jobs), and the placed netlist against synthesis |
| Coverage | 90% of lines and branches | 98.5% of lines, 96.2% of branches with the extra benches (98.3% and 95.9% by the design's own bench) | 98.4% of lines, 96.0% of branches with the extra benches (98.2% and 95.6% by the design's own bench) | 98.4% of lines, 96.0% of branches with the extra benches (98.1% and 95.6% by the design's own bench) | 98.4% of lines, 96.0% of branches with the extra benches (98.1% and 95.6% by the design's own bench) | 98.3% of lines, 95.8% of branches with the stuck-bit bench (98.1% and 95.5% by the design's own bench) |
| Mutants | 85% caught | 30 of 30 (100%), control logic 20 of 20, with the extra benches (28 of 30 and 20 of 20 by the design's own bench) | 30 of 30 (100%), control logic 20 of 20, with the extra benches (28 of 30 and 20 of 20 by the design's own bench) | 30 of 30 (100%), control logic 20 of 20, with the extra benches (28 of 30 and 20 of 20 by the design's own bench) | 30 of 30 (100%), control logic 20 of 20, with the extra benches (28 of 30 and 20 of 20 by the design's own bench) | 30 of 30 (100%), control logic 20 of 20, with the stuck-bit bench |
| Records per event, dense event | all 32 | 32, ranks 28 to 31 truncated (ranks 0 to 27 complete, as the plan's growth gives for this layout) | 32, ranks 28 to 31 truncated (ranks 0 to 27 complete, as the plan's growth gives for this layout) | 32, ranks 28 to 31 truncated (ranks 0 to 27 complete, as the plan's growth gives for this layout) | 32, ranks 28 to 31 truncated (ranks 0 to 27 complete, as the plan's growth gives for this layout) | 32, ranks 28 to 31 truncated (ranks 0 to 27 complete, as the plan's growth gives for this layout) |

Figures come from the run named in the column head unless the cell names a target (runs/ and its table, runs/runs.csv). Run r18's record is `runs/r18_clock_trunks.rst`, run r17's `runs/r17_release.rst`, and those of the earlier releases are `runs/r16_release.rst`, `runs/r15_release.rst`, `runs/r14_release.rst`, `runs/r13_release.rst`, `runs/r12_release.rst`, `runs/r11_release.rst`, `runs/r10_release.rst` and `runs/r09_release.rst`. Releases 1.0 and 1.1 have their figures in their records. What is not closed, or was not checked:

- Synthesis gives 100,742 logic cells against the limit of 96,000 (release 1.4: 86,115). The cluster table's two correction ports and the third write source in front of each of its 32 entries cost about 12,000 cells, and every arrangement that takes two corrections a cycle for any ranks beside the sends needs three write sources an entry. Trims of the correction path gave more cells, and synthesis at high effort gave 97,454 on release 1.6's RTL but overflowed global routing at the notch corner by 4,979 tracks (`signoff/pending`, record r16).
- The floorplan check fails on utilization: the netlist fills 53.8% of the frozen outline at the floorplan against 52% planned and 53.5% at most. `make floorplan-check` prints the failure and stands it as the listed miss `floorplan_utilization` (`signoff/pending`).
- The port check fails on the AHB inputs: the flow reads their hold at the fast corner 6.1 ps kinder than sign-off (+0.122 against +0.116 ns; the check allows 5 ps), because with both corners in one session the flow counts the `hclk` budgets from one reference register, while sign-off takes another at the fast corner whose clock arrives about 6.5 ps earlier. Sign-off's own hold stands (`port_check_ahb`, run r18; 8.5 ps in run r17). Because the check failed, its planted case did not run in `make signoff`.
- Global routing of run r18 ends its iterations 36 tracks over the adjusted capacity on 36 gcell edges by the router's count (run r17: 34 on 34); the congestion report gives 61 tracks on 51 edges, 21 of the edges around the notch corner and 30 where the gap between the bank pairs meets the column gap. Detailed routing clears its own markers (`signoff/pending`).
- Legalization treats every partial placement blockage as closed, so the channel mouths, the gap between the bank columns and the notch corner, which the floorplan holds to 35 to 50% density, are empty after placement, and their cells stand beside them (3,729 cells in them after global placement of run r16, none after legalization; floorplan chapter). This was found by inspecting the placement and has not been changed.
- The growth engines, ingest and the seed queue lie mostly outside the regions that the floorplan chapter's table plans for them (17 to 52% of each engine's cells inside in run r17, whose placement run r18 keeps, `make unit-map`); the floorplan chapter maps every unit.
- The kit's density deck flags the 800 um windows that reach into the notch (AFil.g2 and M1Fil.h to M5Fil.h), although its own marker text gives each one's coverage inside the L above 25% where it was read, and it holds the block to the chip's TopMetal2 minimum. Those rows of `signoff/pending` start with 'tool:'; `make density-check`, which clips each window to the L, stands in and passes (design review X2).
- The router's own check counts 66 markers, one at each tower input pin on the notch edges, which it counts against the die outside the L. This is a fault of the router's notch model (`signoff/pending`, reason starting 'tool:'); `make notch-pins` stands in and passes (run r18).
- The dense event's last four clusters are truncated, which the specified growth gives: an engine grows its clusters in pairs, and in this layout ranks 0 to 27 fit in the window. Other layouts of 32 seven-tower clusters complete 28 to 32, and not always the lowest ranks (`signoff/pending`, runs/t08_mutants_and_dense_event.rst).
- The worst `VSS` drop of run r18, 1.31% at the `core_clk` tree buffer `clkbuf_3_0_0_core_clk` in the gap between the bank pairs near the column gap (1.38% in run r17, at the same buffer), meets the 1.6% limit, but at 1.25 times the virus power it leaves the chip about 0.37% of the 2%, less than the 0.4% of the example split in `doc/integration.rst`. Its cause was not taken apart.
- The stuck-bit BIST bench and the BIST status crossing bench run in sign-off as extra benches of the top; sign-off counts an extra bench for coverage and mutants but not at a release, where the design's own bench binds (28 of 30 mutants caught).
- The status crossing bench models the path from each source register to the status word as a delay; reset skew across the word's own flops and the resolution of the new reset synchronizer are not simulated. The bound of about ten `tck` cycles rests on the control chapter's derivation (7 cycles plus 158 ns), and the latest old-word read in the bench was 5.7 cycles after the reset fell.
- CI's `make test` on a clean clone of bd08e66, the commit of run r18, passed all 20 of its parts (16 minutes, beside the whole sign-off run).
- Scan capture is simulated with 64 random patterns, so it gives no stuck-at coverage figure (netlist tests chapter).
- Sign-off's electrical check does not report the constraints' 0.3 ns limit on clock paths. It passed run r17 with 32 pins of the clock trees over it at the slow corner (worst 0.3775 ns at `clkbuf_3_5__f__001117_/A`). `make clock-report`, a step of `make signoff`, stands in: it times every pin of the clock nets at both corners and fails where one is over the limit.
- No bench run in CI makes a memory BIST start meet a table access or a CTRL write in the same core cycle, which must refuse the start, because the ports give no way to force that meeting. The control entry's sweep of starts among other register accesses counts on an access taking 7 or 8 `hclk` cycles to walk its decisions across the start's.
- The unit benches (`tests/unit/*/run.sh`) are not part of `make test`, so CI runs neither them nor the model case `sweep`, which only the datapath unit bench replays, nor the growth unit bench's case written to reach the backlog limit.

## Releases

| Release | Commit of RTL and layout | Sign-off run | Verdict | Notes |
|---|---|---|---|---|
| 1.7 | 2fef3f3 | r17 (`runs/r17_release.rst`) | SIGNOFF OPEN on `size` (the cell count, a pending row) and `drc` (the notch's density windows and TopMetal2, 'tool:' rows), `record` passing; as a release FAIL on `size` and `drc` (the same rows); the project's port check misses by 3.5 ps on the AHB inputs' hold | the BIST controller cleared on `core_clk` edges by a synchronized core reset, every port buffer fixed on the free site nearest its pin, setup +0.314 ns and hold +0.105 ns |
| 1.6 | fe25c1f | r16 (`runs/r16_release.rst`) | SIGNOFF OPEN on `size` (the cell count, a pending row) and `drc` (the notch's density windows and TopMetal2, 'tool:' rows), `record` passing; as a release not run; the port table fails on one buffer 3.3 um too far from its pin | the BIST status sender on the TAP's reset, the floorplan check's band restored with the utilization a listed miss, a leaf buffer for a long clock wire, setup +0.146 ns and hold +0.108 ns |
| 1.5 | 2b4c087 | r15 (`runs/r15_release.rst`) | SIGNOFF OPEN on `size` (the cell count, a pending row) and `drc` (the notch's density windows and TopMetal2, 'tool:' rows), `record` passing; as a release FAIL on `size` and `drc` (the same rows); the port check's planted case failed on a target since corrected | steal corrections taken at the drain's full rate, the BIST status as one held word, the outline held to the frozen one, setup +0.220 ns and hold +0.116 ns |
| 1.4 | f879d64 | r14 (`runs/r14_release.rst`) | SIGNOFF OPEN on `drc` alone (the notch's density windows and TopMetal2, 'tool:' rows), `record` passing; as a release FAIL on `drc` alone (the same rows); the project's port check misses by 1.6 ps on the AHB inputs | every port's buffer fixed at its pin, the hand-off timing model within 15 ps at every corner, setup +0.299 ns and hold +0.108 ns |
| 1.3 | cb9836d | r13 (`runs/r13_release.rst`) | SIGNOFF OPEN on `drc` alone (the notch's density windows and TopMetal2, 'tool:' rows), `record` passing; as a release FAIL on `drc` alone (the same rows); the hand-off timing model's check misses by 4 ps at `twr_valid` | port budgets timed as sign-off times them, extraction as sign-off's, a balanced clock tree, ties after the timed placement, scan capture simulated |
| 1.2 | 62e2f5f | r12 (`runs/r12_release.rst`) | SIGNOFF FAIL on `record` alone (the recorded wire length, since recorded again), `drc` open on the notch's density windows; as a release FAIL on `drc` alone (the same rows) | transitions met at their cause: a tie cell for each constant pin, slew repair with the test ports free, clock gate outputs on a strong driver |
| 1.2, first layout | f511271 | r11 (`runs/r11_release.rst`) | SIGNOFF OPEN (density windows in the notch, clock and data transitions); as a release not run | fill designed for the routed gaps, the L on prBoundary, spares held, transition limits; superseded by 62e2f5f |
| 1.1 | 1919269 | r10 (`runs/r10_release.rst`) | SIGNOFF OPEN, density only; as a release FAIL on the same density rules | spare cells, the block's own fill, density and the kit's extra rules run |
| 1.0 | f8d85ec | r09 (`runs/r09_release.rst`) | SIGNOFF PASS, and PASS as a release | no fill or spares; density and the extra rules not run at sign-off |

Run r18, at commit bd08e66, is release 1.7's RTL laid out again from the same placement with the clock stage's trunk drivers mended, and is the current layout. It is not declared a release, and the release run was not made on it; `make signoff` at bd08e66 rebuilds it.

Release 1.7 is the RTL and layout of commit 2fef3f3, declared with its open items listed above, each a row of `signoff/pending` with its figure. It is not signed off: the whole sign-off run is SIGNOFF OPEN on the cell count and on the notch's density rows, and a release allows nothing open. The hand-off views (`make views`: filled GDS, scan-inserted netlist with and without supply ports, L-shaped abstract, a timing model and SPEF for each corner, the mode SDCs) were built from that layout in the same `make signoff`, and `doc/integration.rst` tells the chip how to use them. The layout is a new run of the flow, not an ECO on release 1.6's database, because the RTL change moves 54 flops of the BIST controller from the core reset's asynchronous clear to a synchronous one and adds five; no functional ECO or metal change of an earlier release exists, so none stands in the tree, and the timing ECO is a stage of the flow. Later commits change documents, records, pictures, generated tables and pending rows, and 2d735cf has the floorplan check read one LEF parse and take its port limit, clock ports and unread ports from the Makefile, none of them an input of the layout; the layout was not rebuilt after them.

Each release stays buildable from its commit: `git checkout 2fef3f3` (1.7), `fe25c1f` (1.6), `2b4c087` (1.5), `f879d64` (1.4), `cb9836d` (1.3), `62e2f5f` (1.2), `f511271` (1.2's first layout), `1919269` (1.1) or `f8d85ec` (1.0), then `make signoff` in that checkout with an empty build folder rebuilds its layout and figures (runs r17, r16, r15, r14, r13, r12, r11, r10 and r09), and `make drc-extra` there runs the kit's extra rules on it. At 62e2f5f the `record` check fails on the wire length recorded for release 1.1; at commit b9bf27a, sign-off on release 1.2's rebuilt layout ended OPEN with `record` passing (record r12). Give the machine about 48 GB and run the extra rules after the whole sign-off, not beside it: beside it, the two together ran the machine out of memory in run r13. At commit 39bdb0f or later `make drc-extra` uses four cores, while at an earlier commit it runs the extra deck whole on one core for hours.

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
| `make port-table`, `make port-table-faults` | Every port's cell with its distance from the pin, wire, load and transition at the three corners, the check that it is one fixed and kept buffer beside its pin, and the check failing on a moved buffer and a cut table |
| `make unit-map`, `make unit-map-faults` | Every placed cell's unit, each unit's centre, 90% box and share of its planned region, a picture, and the check failing on a unit held to the wrong region |
| `make hold-cost`, `make hold-cost-faults` | The cells that hold repair added at each stage, with their area, power and the endpoints behind them, and the script failing on renamed, missing or unpowered hold cells |
| `make port-check`, `make port-check-faults` | Each port group's setup and hold in the flow's timing against sign-off's parasitics at both corners, within 5 ps, and the check failing on the flow's old reading order |
| `make clock-branches` | The core clock's sinks grouped by the branch of the tree that they hang on, with the port registers and the reference against the mean |
| `make overflow-map` | Every overflowed edge of the global route with its layer, the nets across it by kind and the cells beside it, in tables and pictures |
| `make capture-sim`, `make capture-faults` | Scan capture on a netlist: every chain loaded with a random state, one capture pulse a clock, every unloaded bit against the synthesized netlist; and the check failing on a stuck net and an open capture input |
| `make drc-extra` | The kit's DRC deck with its extra rules on the filled GDS, in a configuration of its own with more patience |
| `make signoff` | The whole level from a clean checkout to the filled GDS, the sign-off command, then the project's clock report, port check and its planted case, the port table and its planted cases, the scan, reset, BIST, BIST-with-stuck-bits and scan capture simulations on the final netlist with the capture check's planted faults, the notch pin check, the density check and the hand-off views |

`python3 model/gen_cases.py` writes the test cases in `tests/cases/` from the reference model. `tb/run.sh` runs the top-level bench in both simulators, and `tests/unit/*/run.sh` the unit benches. `scripts/path_stages.tcl` times one path at every saved stage of a build.

## Documents

- `doc/plan.rst`: the specification of the block as a design, with its timeline, pipeline, floorplan and budgets
- `doc/interface.rst`: ports, registers, record format, resets and what happens when requests meet
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: what the chip top must provide
- `doc/floorplan.rst`, `doc/constraints.rst`, `doc/control.rst`, `doc/claim_protocol.rst`, `doc/model.rst`: the chapters behind the plan
- `runs/`: the table of runs and a record of each run that decided something
