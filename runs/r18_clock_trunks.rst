r18: clock-path transitions, release 1.7's RTL with strong trunk drivers
=========================================================================

Run r17's routed layout had 32 pins of the clock trees over the constraints' 0.3 ns limit on
clock paths at the slow corner, although sign-off's electrical check passed it. Each lay on the
root net of a large gated tree, where one sg13g2_buf_8 drives four to six buffers up to 600 um
apart (``clknet_0__001117_``, ``_001143_``, ``_001155_``, ``_001129_``, ``_001137_``,
``_001113_`` and ``_001128_``), or on the input of ``clkbuf_4_0_0_core_clk``. The tree builder
holds those nets to the limit on its placement estimate, and on these long nets the routed wires
gave up to 1.4 times that estimate: the worst net read 0.271 ns estimated after the clock stage
and 0.378 ns routed. Leaf nets came out within a few percent of their estimate.

Commit ac52821 gives every tree buffer whose loads see more than 0.19 ns on estimated wires
the strongest buffer, sg13g2_buf_16, once the tree is evened and before the clock gate outputs
are mended (30 buffers in this run). Commit bd08e66 has the clock report time every pin of the
nets that the layout marks as clock nets at both corners, against the limit that the mode's
constraints give, and fail on any pin over it.

The RTL, synthesis, floorplan and placement are those of release 1.7 (run r17), so the layout
differs from the clock stage on.

Trial and build
---------------

Run r17's layout was first rebuilt from 70b432c in a clean clone (its ECO summary gave setup
+0.313 ns and hold +0.105 ns, as in run r17). The extended clock report fails on it::

   FAIL clock transitions at the slow corner: 32 of 33361 clock net pins over 0.300 ns, worst clkbuf_3_5__f__001117_/A 0.3775 ns
        clkbuf_3_5__f__001117_/A 0.3775 ns on clknet_0__001117_
        clkbuf_3_5__f__001143_/A 0.3744 ns on clknet_0__001143_
   PASS clock transitions at the fast corner: 0 of 33361 clock net pins over 0.300 ns, worst clkbuf_4_0_0_core_clk/A 0.1867 ns

A first trial upsized the buffers right after the tree was built, where it found only six over
0.19 ns, and was stopped: the tree's evening, which changed 475 clock cells after it, redraws the
root nets. Trial t1 upsizes after the evening,
from run r17's placement. Its ECO layout is identical to this run's, which was built with
``make signoff THREADS=8`` from a clean clone of bd08e66 with an empty build folder and home
(92 minutes)::

   PASS clock transitions at the slow corner: 0 of 33361 clock net pins over 0.300 ns, worst clkbuf_8_7__f_core_clk/A 0.2874 ns
   PASS clock transitions at the fast corner: 0 of 33361 clock net pins over 0.300 ns, worst clkbuf_8_7__f_core_clk/A 0.1917 ns

The worst pin left hangs on ``clkbuf_7_0__f_core_clk``, which was already a sg13g2_buf_16: its
net read 0.179 ns estimated and 0.287 ns routed, 1.6 times, so a lower aim would not reach it.
The margin to the limit is 12.6 ps.

Sign-off
--------

::

   OPEN  size         1 of 2 items passed, 27 s
           fail cells: 1.0074e+05 cells (at most 96000), buffers and ties aside; 64000 planned [open: ...]
   PASS  electrical   37 of 37 items passed, 957 s
   PASS  slack        84 of 84 items passed, 1062 s
   PASS  clocks       44 of 44 items passed, 1832 s
   PASS  ir           2 of 2 items passed, 2206 s
   PASS  mutants      2 of 2 items passed, 2360 s
   OPEN  drc          3 of 10 items passed, 2644 s
           fail rule/AFil.g2: 6 ..., M1Fil.h: 6, M2Fil.h: 6, M3Fil.h: 6, M4Fil.h: 5, M5Fil.h: 4 [open: tool: ...]
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN nidd_topo (not signed off): 28 passed; open: size, drc; not applicable: frozen, rebuilt, levels, faults

``record`` passed on the figures recorded for run r17, every one within its 2%. Of the project's
steps, the port check failed on the AHB inputs' hold at the fast corner, which the flow reads
6.1 ps kinder than sign-off (+0.122 against +0.116 ns, against the check's 5 ps; the listed
``port_check_ahb``), so its planted case did not run. The clock report, port table with its
planted cases, the scan, reset, BIST, BIST-fault and capture simulations with the capture
check's planted faults, the notch pin check, the density check and the views (worst 18.3 ps,
at the slow corner's inputs) passed. The release run (``signoff run --release``) was not made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r17
     - Run r18
   * - Clock net pins over 0.3 ns, slow corner (clock report)
     - 32, worst 0.3775 ns
     - 0, worst 0.2874 ns
   * - Setup, worst over modes and corners
     - +0.314 ns
     - +0.288 ns (u_cluster_table.corr_tower_q[5] to g_lane[0].entry_q[44])
   * - Hold, worst
     - +0.105 ns
     - +0.106 ns
   * - core_clk insertion at the slow corner, mean and spread
     - 2.359 ns, 0.368 ns
     - 2.281 ns, 0.406 ns
   * - Worst register clock pin, typical corner
     - 107.5 ps
     - 106.1 ps
   * - Power, virus workload
     - 146.7 mW
     - 146.3 mW (clock 18.5 mW)
   * - Drop, VDD and VSS
     - 1.16%, 1.38%
     - 1.15% (hold81959), 1.31% (clkbuf_3_0_0_core_clk, now a sg13g2_buf_16)
   * - Global routing at the end of its iterations
     - 34 tracks on 34 edges
     - 36 tracks on 36 edges
   * - Congestion report after repair
     - 95 tracks on 82 edges
     - 61 tracks on 51 edges (21 around the notch corner, 30 where the gap between the bank
       pairs meets the column gap)
   * - Placed cells, cell area
     - 144,201, 2,574,840 um2
     - 143,104, 2,558,923 um2
   * - Wire length
     - 11.84 m
     - 11.83 m
   * - Port check, AHB hold at the fast corner
     - 8.5 ps over sign-off
     - 6.1 ps over sign-off

The bench in this run held two new checks, the branching case in ``+test=backlog`` and the BIST
starts among register accesses in ``+test=control``. Sign-off's bench check reported 23.1 s of
simulation for the twelve runs, coverage of 98.5% of lines and 96.2% of branches with the extra
benches (98.3% and 95.9% by the design's own bench), and 30 of 30 mutants caught with the extra
benches (28 of 30 by the design's own bench).

``make drc-extra`` on the filled GDS after the whole sign-off ran the kit's 862 rules in 77
minutes at four cores and found no marker beyond the same 33 density windows and TopMetal2's
minimum (``OPEN  drc  3 of 10 items passed``). ``make spare-table SPARE_STAGE=eco`` passed every
check on the ECO layout. Not run for this layout: the release run and ``make fill-coupling``.
