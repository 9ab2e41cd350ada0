r10: release 1.1, with spare cells, fill and the kit's density and extra rules
===============================================================================

Commit 1919269 was cloned into an empty folder with an empty build folder and an empty home,
and ``make signoff`` ran at eight threads. It synthesized the same RTL as release 1.0, built the
layout with the 96 spare groups through the timing ECO, filled it with the kit's filler, ran the
sign-off command with the kit's density rules, and then the project's clock report, netlist
simulations, notch pin check, density check and hand-off views. The whole run took 70 minutes
and exited with 2, because the project's density check failed as expected.

::

   SIGNOFF OPEN nidd_topo (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  slack        84 of 84 items passed
   PASS  electrical   37 of 37 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  routing      6 of 6 items passed
   OPEN  drc          3 of 16 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   figures: power_mw=147.97 setup_slack_ns=0.12921 hold_slack_ns=0.062425 growth_efficiency=0.86049
   PASS scan-sim, reset-sim, bist-sim, bist-fault-sim on the ECO netlist
   PASS router_markers: 66 markers, each a tower pin touching the notch edge
   check_density: FAIL, 102 faults
   PASS timing_slow, timing_typ, timing_fast of the hand-off views (8 passed, 0 failed)

The lock check does not apply in a clone that has no locked files beside it. It passed in the
working checkout on the same commit's files (``signoff run --only lock``). The open ``drc`` items
are the kit's density rules, each a row of ``signoff/pending``: AFil.g, AFil.g2, M1.j to M5.j,
M1Fil.h to M5Fil.h and TM2.c, 170 markers in all. The main rules, the kit's fill rules among
them, found no marker on the filled GDS.

Figures
-------

===================================== ======================= =======================
Figure                                Run r09 (release 1.0)   Run r10 (release 1.1)
===================================== ======================= =======================
setup slack, worst mode and corner    +0.138 ns               +0.129 ns
hold slack, worst mode and corner     +0.074 ns               +0.062 ns
setup with every filler grounded      not measured            +0.115 ns (flow's timing)
static drop, VDD                      13.2 mV (1.10%)         13.6 mV (1.14%)
static drop, VSS                      15.2 mV (1.27%)         15.5 mV (1.29%)
power, virus workload                 147.9 mW                148.0 mW
core tree, slow corner                2.317 ns, 0.291 ns      2.384 ns, 0.380 ns
placed cells                          116,931                 121,257
global-route overflow                 23 tracks               19 tracks on 16 edges
density of the L after fill           not filled              misses, see below
sign-off verdict                      PASS                    OPEN (density only)
===================================== ======================= =======================

The core tree's figures are mean insertion and spread at the registers. Setup lost 9 ps and hold
12 ps against r09. The worst paths moved (below): the spares take room in the logic they serve,
and global placement and the trees came out differently. The flow's own timing after the ECO
read +0.153 ns, and the ECO now repairs setup to 0.12 ns in that timing, because sign-off's
extraction does not see the fill (floorplan chapter, Fill). The tree's spread grew by 89 ps with
the new placement, with no change to the tree's settings. The drop's worst pins moved 50 to 70 um to
(1142.5, 604.5) um (VDD) and (1141.0, 616.4) um (VSS), both still in the gap between the bank pairs
beside the right column.

Worst paths
-----------

``make worst-paths`` on the run's timing reports, the five worst of each kind over every mode
and corner. Every one is the same in functional, capture and BIST mode (and shift, for hold).

====== ================== ===== ===================================================== =========================================================
Slack  Check              Corner Start                                                 End
====== ================== ===== ===================================================== =========================================================
+0.129 clock gating setup slow  u_growth.u_adjacency.g_macro[1].u_sram.rdata[10]      u_growth.g_engine[2].u_engine.g_ready[0].u_gate.u_cell
+0.131 setup              slow  u_growth.g_bank[0].u_bank.steal_head_index[1]          u_growth.u_drain.correction[24]
+0.184 setup              slow  u_growth.u_adjacency.g_macro[1].u_sram.rdata[10]      u_growth.g_engine[2].u_engine.g_ready[0].list[57]
+0.216 setup              slow  the same start                                        u_growth.g_engine[2].u_engine.g_ready[0].list[11]
+0.220 setup              slow  the same start                                        u_growth.g_engine[2].u_engine.g_ready[0].list[50]
+0.062 hold               fast  u_growth.g_bank[2].u_bank.g_steal_entry[1].entry[3]   u_growth.g_bank[2].u_bank.steal_count[2]
+0.068 hold               fast  u_cluster_table.g_record[2].sums_q[9]                 u_cluster_table.g_record[5].sums_q[9]
+0.070 hold               fast  ahb_hwdata[4]                                         u_ahb_slave.stage_q[4]
+0.071 hold               fast  u_cluster_table.g_work[6].sums_q[59]                  u_cluster_table.g_work[4].sums_q[59]
+0.071 hold               fast  ahb_hwdata[2]                                         u_ahb_slave.stage_q[2]
====== ================== ===== ===================================================== =========================================================

Four of the five setup paths start at one adjacency read register and fan out to engine 2's
ready list and its clock gate's enable. The largest stage is a one-times repair buffer that
drives 206 fF with a 1.3 ns edge (1.11 ns), so the path is limited by that repair's choice of
size, 30 cells long. The other crosses the crossbar strip from claim bank 0's steal queue to the
drain, where a NAND2 drives 122 fF of wire with a 1.28 ns edge (1.60 ns). That path is the one
that grounded fill slows most. The hold paths are register-to-register shifts inside a bank and
between cluster table slots, and AHB write data against its input budget, each with its hold
buffers. None misses, and the ECO's hold margin of 0.04 ns in its own timing left these.

Spares, fill and coupling
-------------------------

The spare table of the ECO layout (``make spare-table SPARE_RUN=r10 SPARE_STAGE=eco``) passes
every check but the grouping: two cells of group 4 lie 189 and 185 um from their group, moved by
the routing stage's legalization. Groups 85 and 86 share one place. Both stay as weaknesses
(record p10).

``make density-check`` on the filled GDS, over the L in the kit's 800 um windows clipped to it:

=========== ========== ========== ====================================
Layer       Before     After      Windows below the minimum (of 37)
=========== ========== ========== ====================================
Activ       33.1%      34.25%     none (global minimum 35%)
Metal1      27.2%      28.5%      3
Metal2      14.1%      21.5%      26, the lowest 11.9%
Metal3      18.7%      24.1%      20
Metal4      16.9%      23.3%      21
Metal5      18.2%      23.8%      26
TopMetal1   59.4%      59.4%      none
=========== ========== ========== ====================================

The fill GDS of this run and that of the working build, from which the extra DRC run below took
its copy, differ only in the dates of their library and structure records
(``scripts/gds_same.py``, which fails on a GDS and its unfilled one and on a cut file). Their ECO
DEFs are the same file.

``make fill-coupling`` on the same layout: total net capacitance +0.74% with every filler on VSS,
64,343 of 120,949 nets gain, setup in the flow's timing from +0.153 to +0.115 ns, hold slow from
+0.267 to +0.261 ns and fast from +0.076 to +0.078 ns. Sign-off's +0.129 ns keeps more than the
38 ps that grounded fill costs.

Clock cells near the worst drop
-------------------------------

``make clock-share`` on the run's power and drop tables. Within 200 um of VDD's worst pin the
workload spends 0.87 mW, of which clock buffers and gates take 0.221 mW (25.3%, 24 cells), and
within 200 um of VSS's 1.09 mW, of which 0.258 mW (23.7%, 28 cells). Over the whole block the
clock cells take 13.8% (20.43 mW in 5,598 cells). With those 28 cells at no power the drop
estimate falls from 13.64 to 13.23 mV on VDD and from 15.53 to 14.99 mV on VSS, and the worst
pins move 45 to 75 um. Spreading them could therefore gain at most 0.4 and 0.5 mV, 3% of
the drop, while moving tree buffers would change the skew that hold and the port budgets rest
on. The drop is set by the distance from the five feed points, that is by the whole block's
current, and not by the power near the worst pins. The clock buffers were not spread.

Release run
-----------

``signoff run signoff/nidd_topo.toml --release`` ran on the same build folder, with its own output
folder, after the whole run had ended. It took 38 minutes at eight threads, beside the extra DRC
run below, and gave the same figures (setup +0.12921 ns, hold +0.062425 ns, 147.97 mW). A release
allows nothing open, so the density rules that the whole run left open fail it:

::

   FAIL  drc          3 of 16 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF FAIL nidd_topo (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed as a release. Release 1.1 is declared on this layout with that verdict
and its open density rules, each a row of ``signoff/pending`` with its figure.

The kit's extra DRC rules
-------------------------

``make drc-extra`` ran the kit's deck with its extra rules and the density rules on release 1.1's
filled GDS, in its own configuration with a patience of 12, from 09:37 to 12:05 on the working
build (the same layout as run r10, above), at two jobs beside the whole run and the release run.
The check took 8,922 s, of which the extra deck took 7,941 s on one core and 12.9 GB.

::

   pass deck: ran 862 KLayout rules, density
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 7940.57 seconds
   SIGNOFF PARTIAL nidd_topo (not signed off): 0 passed; open: drc

The extra rules, the kit's fill-to-fill and fill-to-metal rules among them, found no marker on the
filled GDS with its spare cells. The open items are the same density rules as in the whole run,
each a row of ``signoff/pending``. Release 1.0's GDS, without fill, had also passed the extra
rules (record r09).
