r04: first full pass, placement to GDS and the whole sign-off
==============================================================

The placed design of p03 (commit fbf0d53 and later, the same netlist) went through the clock
trees, global and detailed routing, filler, the GDS merge and extraction with ``make finish``
(commit 237d426 and the fixes after it), and then through the whole sign-off command,
``signoff run signoff/nidd_topo.toml``, in every mode at every corner. Figures below are from
the stage summaries in the build folder and from the sign-off report of that run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
     - cell area (um2)
     - note
   * - placement (p03)
     - +0.733
     - 0
     - -0.439 / -0.171
     - 3,596,894
     - before hold repair; ideal clocks
   * - clock trees
     - +0.431
     - 0
     - +0.140 / +0.100
     - 3,725,130
     - propagated clocks, hold repaired at both corners with 0.1 ns in hand
   * - global route
     - -0.043
     - -0.081
     - +0.240 / +0.069
     - 3,755,971
     - 4 setup endpoints miss; 3,535 tracks of overflow left
   * - finished (extracted)
     - +0.077
     - 0
     - +0.283 / +0.089
     - 3,766,707
     - after the router's repair on extracted wires; 218,413 filler cells

Cell and SRAM areas include the 15 macros (1.39 mm2). The stage figures are the layout
tool's own, with one RC corner; the sign-off figures below are the ones that count.

Global routing ended with 3,535 tracks of overflow on 2,148 gcell edges, the tightest near
(1008, 576) um, at the mouths of the bank channels. Detailed routing was started anyway, against
the flow's own rule of no overflow first, so that a whole sign-off could be made in this pass.
The router's own check after filler still counts 66 shorts (32 on Metal2, 34 on Metal3), while
sign-off's routing check counts 0 shorts and 0 rule violations and its DRC deck passes. The
difference is not explained yet and stays open.

Sign-off
--------

The first whole run (report excerpt)::

  PASS  gatesim      22 of 22 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  crossings    11 of 11 items passed
  PASS  electrical   37 of 37 items passed
  PASS  power        5 of 5 items passed        150.2 mW on test=virus, typ_1p20V_25C
  ERROR ir           0 of 2 items passed        a feed point lies on no wire of its rail
  FAIL  slack        78 of 84 items passed
  PASS  lvs          13 of 13 items passed
  PASS  drc          3 of 3 items passed        590 KLayout rules, extra rules left out
  FAIL  structure    5 of 6 items passed        ahb_htrans[0] unread
  ERROR record       runs/signoff.csv has no row
  setup  -0.063437 ns  rdata[31] of adjacency SRAM 0 to engine 2's set_truncated[0]; 3 of 46,584 endpoints
  recovery -0.025018 ns  core_rst_n to bank 3's steal_tail_index[2]; 1 of 1,372 endpoints
  hold   +0.070 ns worst (figure hold_slack_ns); slow corner +0.288 ns

Diagnosis and next fixes:

* ir: the feed points in the configuration were those of an earlier, larger outline (3,840 by
  2,410 um); the right-hand points fell off the die. They are now taken from the floorplan stage's
  list for this outline. A second whole run (r05) judges the drop.
* structure: AHB-Lite's HTRANS[0] only tells SEQ from NONSEQ, which the slave answers alike. It
  is now listed as an allowed unread input, with that reason.
* setup: three endpoints miss by 63 ps in all three functional-period modes, all on the path from
  the adjacency SRAM's read register through the truncation decision of an engine. Next: an ECO
  on the routed database that upsizes the path, as a scripted stage.
* recovery: one bank flop sits 25 ps late for the release of core_rst_n at its budget. Next: a
  stronger reset buffer or a tree for core_rst_n in the ECO stage.
* record: the run was made without --record; the second run records.

R11 (hold into the SRAMs at the slow corner) is judged here: with the tree built and hold
repaired at both corners, slow-corner hold is +0.288 ns at worst over every endpoint, the SRAM
inputs among them, and no hold item of any mode or corner failed.

r05: the second whole run
-------------------------

The same layout, with the feed points of the current outline and HTRANS[0] allowed, recorded
with ``--record`` into runs/signoff.csv::

  PASS  structure    7 of 7 items passed
  FAIL  slack        78 of 84 items passed    (the same setup and recovery misses as r04)
  FAIL  ir           0 of 2 items passed
        drop/VDD  1.7216 % (at most 1.6), 20.7 mV at _098311_ (1243.48, 385.16)
        drop/VSS  2.0413 % (at most 1.6), 24.5 mV at clkbuf_10_15_0_core_clk (1154.36, 941.522)
  N/A   record       18 figures were written to runs/signoff.csv
  SIGNOFF FAIL nidd_topo (not signed off): 27 passed; failed: ir, slack

The drop maps (doc/ir_vdd.png and doc/ir_vss.png, drawn by flow/scripts/ir_map.py from the
run's voltage tables; black is no drop, yellow the worst) show the drop rising with distance
from the five taps, worst in the bank rows of the long leg and along the bank channel. Next: a
denser TopMetal1 and Metal5 grid over the banks, then the ECO stage for the timing misses.

The project's clock report (make clock-report, extracted parasitics) gives core_clk a spread of
0.458 ns over 22,015 registers at the slow corner (mean insertion 2.441 ns), hclk 0.047 ns and
tck's rising-edge registers about 0.3 ns; the tower input and cluster output registers lie
within 0.06 ns of core_clk's mean.

The project's netlist simulations on the finished netlist (build/finish/nidd_topo.v, the
chain order of placement), run by hand with the targets that make signoff runs:

* scan-sim: 10 chains of 2,749 bits, 5,499 shift cycles, every pattern out as it went in: PASS
* reset-sim: all 10 control outputs known after each reset: PASS
* bist-sim: BIST through the TAP done after 10,642 core cycles, no memory failed: PASS
