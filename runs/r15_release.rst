r15: release 1.5, steal corrections at the drain's full rate and the BIST status as one word
============================================================================================

Release 1.5 mends two faults of the RTL of releases 1.0 to 1.4 and lays the block out again.

- The cluster table dropped steal corrections and applied others twice when two corrections for
  different ranks of one parity came in one cycle faster than its single port per parity could
  take them (the bench case ``steal_burst`` sent records of seeds 83 and 297, the latter with its
  sums wrapped below zero). The drain can deliver two such corrections every cycle for as long as
  claims steal, so no queue depth would do. Each correction lane now has a read-modify-write port
  over all 32 ranks, and each rank parity keeps its port for the engines' sends (commit 5f4bf57;
  the plan's cluster table section gives the derivation).
- MBIST_STATUS reached the TAP through a synchronizer per bit, so a read at the end of a good run
  could show busy clear without done. The status now crosses as one word held from its request
  to the TAP's acknowledge (commit 2c28a2c).

The new layout is a new run of the flow, not an ECO on release 1.4's database. No earlier
functional ECO or metal change exists; the timing ECO is a stage of the flow and ran again.

Trials before the release build
-------------------------------

Each trial ran the flow to the timing ECO at seven or eight threads in a folder of its own (7 to
9 minutes).

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Outline (um)
     - Global route overflow (router)
     - Setup after the ECO (flow)
     - Hold
   * - release 1.4's RTL, rebuilt
     - bf1cf04
     - 3,797.76 by 2,373.84
     - 39 tracks on 31 edges
     - +0.305 ns
     - +0.109 ns
   * - y2
     - the table's ports, the old BIST status
     - 3,870.72 by 2,419.2
     - 1,742 tracks on 889 edges
     - -1.782 ns
     - +0.106 ns
   * - t1
     - 2c28a2c (both mends)
     - 3,870.72 by 2,419.2
     - 21 tracks on 19 edges
     - +0.301 ns
     - +0.105 ns
   * - t2
     - 6db0ba4 (outline held to the frozen one)
     - 3,797.76 by 2,373.84
     - 64 tracks on 49 edges
     - +0.221 ns
     - +0.116 ns

The rebuild of release 1.4's RTL gave run r14's global route overflow and ECO figures again. Synthesis of the new
table gives 99,331 logic cells against 86,115, and the outline script, which sizes the L for 52%
utilization, grew the die by 1.9% each way, to 9.364 mm2, over the specification's 9,015,275 um2.

Trial y2 had the new table with the old BIST status logic, a small change of netlist from t1,
and yet its placement came out far apart: the table filled the short leg, engine 2's cells
were split across the passage between the noise table and the notch (703 tracks of overflow
there, 465 of engine 2's nets), and the reset tree and the bank-to-drain paths grew long through
the congestion (recovery at bank 3 -1.782 ns, ``correction[27]`` of the drain -0.957 ns, with
0.39 ns of clock skew on it). t1 placed the same units without that split. We did not take the
difference apart further, and judged only on layouts built from the release's own RTL.

Commit 6db0ba4 holds the outline to the frozen one, so the larger netlist raises the
utilization at the floorplan to 53.9% instead of growing the die. On that layout (t2) global
routing ends 64 tracks over, 73 of the congestion report's 90 in the passage beside the notch,
crossed by the engines' sends to the cluster table's send buffers, and the timing ECO reaches
+0.221 ns, against the 0.30 ns it aims at. Its worst path ends at engine 0's ready-queue clock
gate.

The first ``make signoff`` of that layout's release commit (523801c, from a clean clone with an
empty build folder) failed sign-off's ``electrical`` check on one net at the slow corner::

   FAIL  electrical   33 of 37 items passed, 910 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer64642/A 1.555 ns (at most 1), _139387_/Y 1.553 ns (at most 1)

The ECO had grown ``rebuffer64642`` from ``sg13g2_buf_2`` to ``sg13g2_buf_4`` beside the bank pair
gap, and legalization found a site for it only 230 um away, so the ``sg13g2_a22oi_1``
driving it saw 285 um of wire. The ECO's slew repair runs before that, on the finishing stage's
wires. Commit 2b4c087 extracts the ECO's routed layout, repairs slews once more on those wires,
and legalizes and routes what that changes. On the same layout it resized two cells and
inserted two buffers, and the worst edge fell to 0.797 ns. We stopped that sign-off run there;
the checks that had finished (lock, design, bench, placement, structure, antenna, grid, equiv,
coverage, crossings, gatesim, parasitics, power, slack, corners, macros, ir, lvs) had passed and
size was open.

Sign-off
--------

Commit 2b4c087 was cloned into an empty folder with an empty build folder and an empty home, and
one ``make signoff THREADS=8`` rebuilt the layout (its ECO DEF is byte for byte that of the trial
of the same flow on t2's finished layout) and ran the sign-off command, then the project's clock
report, port check, port table, netlist simulations, notch pin check, density check and hand-off
views::

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 25 s
           fail cells: 99331 cells (at most 96000), buffers and ties aside; 64000 planned [open: ...]
   PASS  bench        17 of 17 items passed, 62 s
   PASS  crossings    13 of 13 items passed, 637 s
   PASS  electrical   37 of 37 items passed, 971 s
   PASS  slack        84 of 84 items passed, 1070 s
   PASS  ir           2 of 2 items passed, 1533 s
   PASS  lvs          13 of 13 items passed, 1884 s
   PASS  clocks       44 of 44 items passed, 2087 s
   PASS  routing      6 of 6 items passed, 2139 s
   PASS  mutants      2 of 2 items passed, 2190 s
   OPEN  drc          3 of 10 items passed, 2594 s
           fail rule/AFil.g2: 6 ... M1Fil.h: 6, M2Fil.h: 6, M3Fil.h: 6, M4Fil.h: 4, M5Fil.h: 4 [open: tool: ...]
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN nidd_topo (not signed off): 28 passed; open: size, drc; not applicable: frozen, rebuilt, levels, faults

The excerpt is condensed. Every other check passed: design, placement, structure, antenna, grid,
equiv, coverage, gatesim, parasitics, power, corners, macros, exceptions, constrained and sdc.
The project's steps then ran:

- ``clock-report``: core clock mean insertion 2.422 ns and spread 0.503 ns over its 21,819
  registers at the slow corner (1.070 ns and 0.212 ns at the fast one).
- ``port-check`` passed: every port group within 5 ps of sign-off at both corners, the AHB
  inputs included, which release 1.4 missed by 6.0 and 6.6 ps.
- ``port-check-faults`` failed. Its planted case, the flow's old order of constraints and
  parasitics, must fail on its port budgets, and it did, on ten groups, but the target also
  looked for one particular group (tower inputs, hold at the fast corner) that this layout does
  not miss. The target now takes any group that the old order reads kinder than sign-off; run
  again on the same build folder it passes. The layout is not touched by that change.
- ``port-table`` passed (254 ports, none failing, the clock roots 540 to 1,259 um from their
  pins), and ``port-table-faults`` caught the moved buffer and the cut table.
- ``scan-sim``, ``reset-sim``, ``bist-sim``, ``bist-fault-sim``, ``capture-sim`` (64 patterns,
  1,413,504 bits, no mismatch) and ``capture-faults`` passed, as did ``notch-pins`` (66 router
  markers, each a tower pin on the notch edge) and ``density-check`` (every layer within its
  limits, lowest window Metal4 at 27.34%).
- ``views-check`` passed at all three corners, worst 14.0 ps at the typical corner's inputs
  against its 15 ps.

So ``make signoff`` ended with one failed step, the port check's planted case.

Figures of the run: setup +0.220 ns and hold +0.116 ns over every mode and corner, worst edge
0.797 ns, worst clock pin 117.0 ps at the typical corner, drop VDD 1.15% (13.8 mV) and VSS 1.24%
(14.9 mV), 146.4 mW under the virus (58.6 mW of it in the SRAMs), 143,212 placed cells, core
clock mean insertion 2.422 ns and spread 0.503 ns at the slow corner, lines 98.4% and branches
96.0% with the extra benches (98.1% and 95.6% by the design's own bench), mutants 30 of 30 and
20 of 20 (28 of 30 and 20 of 20 by the design's own bench). The five worst paths::

   setup: +0.220 clock gating setup  u_growth.u_drain.correction[60] -> g_engine[0].u_engine.g_ready[0].u_gate
          +0.243 clock gating setup  u_growth.u_drain.correction[60] -> g_engine[0].u_engine.g_ready[1].u_gate
          +0.251 clock gating setup  u_growth.u_drain.correction[60] -> g_engine[0].u_engine.g_slot[2].u_gate
          +0.254 data                u_growth.u_drain.correction[60] -> g_engine[0].u_engine.slot_pending[14]
          +0.287 data                g_bank[3].u_bank.steal_count[0] -> u_growth.u_drain.correction[42]
   hold:  +0.116 data  g_bank[5].u_bank.older_word[8] -> g_bank[5].u_bank.g_steal_entry[3].entry[15]
          +0.116 data  g_bank[6].u_bank.g_steal_entry[2].entry[14] -> g_bank[6].u_bank.g_steal_entry[1].entry[14]

The drain's correction registers send each stop notice to every engine, and engine 0 sits in the
notch corner (9% of its cells in its planned region, ``make unit-map``), so its ready-queue gates
are the farthest loads. The ECO's setup passes to 0.04, 0.12 and 0.30 ns found nothing to gain
and were taken back, so setup stays at the finished layout's +0.220 ns.

``signoff run --release -j 4`` on the same build folder, with the locked files beside the clone,
ended as follows (68 minutes, beside the project's steps and CI)::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  size         1 of 2 items passed, 25 s
   FAIL  drc          3 of 10 items passed, 3358 s
           fail rule/AFil.g2: 6 ... M1Fil.h: 6, M2Fil.h: 6, M3Fil.h: 6, M4Fil.h: 4, M5Fil.h: 4, TM2.c: 1
   PASS  mutants      2 of 2 items passed, 4059 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL nidd_topo (not signed off): 28 passed; failed: size, drc; not applicable: frozen, rebuilt, levels, faults

A release allows nothing open, so the cell count and the notch's density rows fail it. Every
other check passed, ``lock`` and ``record`` included, and the mutants by the design's own bench
(28 of 30, and 20 of 20 in control logic).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r14)
     - Release 1.5 (r15)
   * - Logic cells in synthesis
     - 86,115
     - 99,331 (limit 96,000)
   * - Cluster table, placed cells (``make unit-map``)
     - 28,759
     - 45,967
   * - Utilization at the floorplan
     - 52%
     - 53.9%
   * - Global route overflow (router)
     - 39 tracks on 31 edges
     - 64 tracks on 49 edges
   * - Setup, sign-off
     - +0.299 ns
     - +0.220 ns
   * - Hold, sign-off
     - +0.108 ns
     - +0.116 ns
   * - Power, virus
     - 145.9 mW
     - 146.4 mW
   * - Drop, VDD and VSS
     - 1.13%, 1.31%
     - 1.15%, 1.24%
   * - Core clock spread, slow corner
     - 0.525 ns
     - 0.503 ns
   * - Port check (5 ps)
     - AHB inputs 6.0 and 6.6 ps over
     - every group within

Not checked
-----------

The cost of grounded fill (``make fill-coupling``) was not measured. The clock spread was not
taken apart. The kit's extra DRC rules (``make drc-extra``) were not run on this layout. CI's ``make test``
on a clean clone of 91ae66c passed all 20 parts in 15 minutes.
