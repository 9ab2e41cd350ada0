r14: release 1.4, with every port's buffer fixed at its pin
============================================================

Release 1.4 lays the RTL of releases 1.0 to 1.3 out again. It is the last base-layer revision
before a metal-only ECO with the spare cells, so its layout is the one the chip will carry. Three
changes to the flow came out of the review of release 1.3:

- Every port's buffer is set beside its pin in placement and fixed there to the end, with the
  cell and the port net dont_touch, and each clock port drives its tree through a fixed
  ``sg13g2_buf_16`` at its pin (commit 900a41a).
- The timing ECO runs a third setup pass, to 0.30 ns (commit cded5ea).
- The timing ECO repairs hold to 0.105 ns instead of 0.1 (commit 3fb83c2).

Commit 3fb83c2 was first built at eight threads in a folder of its own, from release 1.3's
synthesis and floorplan (``make eco``, 9 minutes). Sign-off's size, placement, routing, power,
slack, exception and constraint checks recorded its figures (commit f879d64, 19 minutes), and
``make views-check`` and ``make port-table`` passed on it.

Commit f879d64 was then cloned into an empty folder with an empty build folder and an empty home,
and one ``make signoff THREADS=8`` rebuilt the same layout (its ECO DEF is byte for byte that of
the first build) and ran the sign-off command, then the project's clock report, port check, port
table, netlist simulations, notch pin check, density check and hand-off views, in 85 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   37 of 37 items passed, 567 s
   PASS  slack        84 of 84 items passed, 653 s
   PASS  clocks       44 of 44 items passed, 1182 s
   PASS  ir           2 of 2 items passed, 1429 s
   PASS  routing      6 of 6 items passed, 1545 s
   PASS  lvs          13 of 13 items passed, 1651 s
   OPEN  drc          3 of 10 items passed, 2522 s
           fail rule/AFil.g2: 6 ... M1Fil.h: 6, M2Fil.h: 6, M3Fil.h: 6, M4Fil.h: 4, M5Fil.h: 4 [open: tool: ...]
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN nidd_topo (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults

The excerpt is condensed. The only open check is ``drc``, on the density windows that reach into
the notch and TopMetal2's minimum, the 'tool:' rows of ``signoff/pending``. The make target then
ran the project's checks. All passed but one:

- ``port-check`` failed on the AHB inputs: the flow reads their budgets 6.0 ps kinder than
  sign-off for setup at the slow corner and 6.6 ps for hold at the fast corner, over its 5 ps.
  The whole difference is the reference register of ``hclk``: the flow takes
  ``u_ahb_slave.host_wdata[7]`` at both corners, sign-off ``hrdata[31]`` at the slow corner and
  ``host_stage[4]`` at the fast one, 6 ps apart. Every other group is within 0.1 ps. This is a
  row of ``signoff/pending``; the fix would change every stage's timing and so the layout.
- ``port-table`` passed (254 ports, none failing, the clock roots 639 to 789 um from their pins),
  and ``port-table-faults`` caught the moved buffer and the cut table.
- ``scan-sim``, ``reset-sim``, ``bist-sim``, ``bist-fault-sim``, ``capture-sim`` (64 patterns,
  1,426,944 bits, no mismatch) and ``capture-faults`` passed, as did ``notch-pins`` and
  ``density-check`` (every layer within its limits, lowest window Metal2 at 31.17%).
- ``views-check`` passed at all three corners, worst 11.5 ps at the typical corner's inputs.

So ``make signoff`` ended with one failed step, the port check.

``signoff run --release -j 4`` on the same build folder, with the locked files beside the
clone, ended as follows (61 minutes)::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  drc          3 of 10 items passed, 3348 s
           fail rule/AFil.g2: 6 ... M1Fil.h: 6, M2Fil.h: 6, M3Fil.h: 6, M4Fil.h: 4, M5Fil.h: 4, TM2.c: 1
   PASS  mutants      2 of 2 items passed, 3668 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL nidd_topo (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

A release allows nothing open, so the notch's density rows fail it. Every other check passed,
``lock`` and ``record`` included. ``make drc-extra`` was started on the release's filled GDS after the release run, with only CI
beside it for its first 13 minutes. All six extra parts of the deck ended with no error (from
their logs: ``errors for maximum rule set: 0``, after 805 to 3,670 s each), while the command
was still running the main deck's parts when this record was written, 74 minutes in, so its own
verdict is not recorded here.

CI ran ``make test`` on a clean clone of f879d64 beside the release run and failed one of its
20 parts (on b9321c2 all 20 passed, 13 minutes): ``netlist-faults`` planted no fault for ``valid_output_open``, because the placed
netlist now lists the resized port buffer's output pin first and the planted edit looked for the
input first. The edit takes either order since commit 099b951, where the part passes; the layout
is not touched by it.

Port cells
----------

Before this release, repair could replace a port buffer by its own cell anywhere in the block.
On run r13, 94 of the 253 connected ports had their first cell more than 25 um from the pin and
nine more than 300 um, and ``twr_valid`` drove ``rebuffer4531`` 821 um away on 1,027 um of
routed wire. The port then carried 178 to 226 fF, and the timing model's four arcs of
``twr_valid`` missed flat timing by 17 to 19 ps at the fast and typical corners, because the model
reads that resistive wire at one input slew.

The place stage now takes the cell that is left on each port net after ``buffer_ports`` (a
buffer, inserted where the net had none), makes it a ``sg13g2_buf_4``, sets it on the row beside
the pin and marks the cell and the net dont_touch. The first legalization after repair puts it on
a free site and fixes it. The clock stage inserts a ``sg13g2_buf_16`` at each clock pin after the
tree is built, so every sink of that clock sees the same added delay. ``make port-table`` on the
first build of 3fb83c2::

   port_table summary: 254 ports in the table, 254 in the netlist, 0 failing (ports by reason: none),
   limits 35 um to the cell and 40 um of wire, tree roots from the pin: core_clk 639.38 um,
   hclk 789.35 um, tck 788.26 um
   PASS

``twr_valid``'s buffer is 7.4 um from its pin, and the port now carries 4.8, 4.9 and 5.0 fF at the
slow, typical and fast corners. The views check then passed at all three corners on its 15 ps,
with the worst input arc 11.5 ps off at the typical corner::

   PASS timing_fast: 542 setup and hold arcs and 448 clock-to-output arcs within 15 ps of flat timing ...
   PASS timing_slow: ... worst +9.5 ps at the inputs, +6.2 ps late and +4.3 ps early at the outputs
   PASS timing_typ: ... worst +11.5 ps at the inputs, +5.2 ps late and -2.4 ps early at the outputs

The same flow without the third setup pass ended the ECO at +0.178 ns, which sign-off read as
+0.189 ns: the fixed buffers change the placement from the port buffers on, and the worst path
moved to claim bank 1's steal count into the drain's ``correction[49]``, where three one-times
inverters of earlier repair drive 36 to 130 fF. The ECO's first two passes aim at 0.04 and
0.12 ns and found nothing to do. A third pass to 0.30 ns took the same layout to +0.298 ns, and
sign-off's extraction now reads the flow's figure within a few picoseconds. On that trial, hold
came out at +0.1004 ns in sign-off, just under release 1.3's +0.101 ns, so hold is repaired to
0.105 ns.

Where the engines sit
---------------------

``make unit-map`` gives each placed cell its unit: registers by name, and every other cell by the
nearest registers over signal nets. On run r13, engine 3 had 17% of its cells in its planned
region (crossbar gap and upper FIFO channel), and 1,444 of them in the left column's upper bank
channel, 690 inside the box where the overflow lay. Those cells are engine 3's sums datapath:
123 registers (``eta_step``, ``dphi_step`` and the ``g_set`` sums) and the weighting products and
adders in front of them. No SRAM, FIFO or port pin is reached from them. Their cones start at
engine 3's ``answer`` registers in the right column's upper channel, next to the banks'
``response_energy`` registers, and end at the cluster table's send queue of engine 3
(``g_send[3].head_q`` and ``tail_q``) at about (855, 1185 to 1267) um, the westmost of the four
queues. Engines 1 and 2 sit in the same way beside their queues, up by the seed queue and in the
notch corner. The floorplan chapter has the map of this release.

Each attempt was judged at global routing, from release 1.3's synthesis and floorplan, at four
threads:

================================================== ===================== ===============================
Attempt                                            Global route overflow Result
================================================== ===================== ===============================
port buffers fixed at their pins (this release)    39 tracks on 31 edges taken
+ every engine register held to a region from the  about 300,000 tracks  setup -1.05 ns after the tree;
  right bank column to the adjacency pair (x 1708                        stopped in global routing
  to 2860 um, below the notch)
+ the same region as a suggestion only             the same, cell for    the placer treats both kinds
                                                   cell                  alike
+ the four send queues held to the short leg's     over 14,000 tracks    setup -2.18 ns after the tree;
  foot (1100 to 1890, 1100 to 1285 um)                                   stopped in global routing
+ the send queues held to (1300 to 1890, 1000 to   over 7,000 tracks     engine 3 still 15% in its
  1280 um)                                                               region; stopped
+ the timed placement without register spreading   39 tracks on 31 edges no change: placement identical
================================================== ===================== ===============================

Held in a region, a unit's registers are legal but its logic is not, and the placer then packed
the logic and everything it touches around the region's edges. The placer's own register
spreading along long late paths was not what drew engine 3 west. The release keeps the free
placement. Its global route ends 39 tracks over on 31 edges by the router's count (run r13: 84
on 64), mostly at the east end of the left column's upper bank channel (749 to 864, 778 to 958
um, Metal3) and in the gap between the bank pairs (1001 to 1152, 547 to 641 um). The congestion
report, which counts every edge over its adjusted capacity, gives 317 tracks on 233 edges (run
r13: 174 on 130), so the overflow moved within the same two places rather than fell away. The
row of ``signoff/pending`` stays with these figures. Detailed routing clears its own markers.

Clock gates
-----------

The record gates of the cluster table each clock about 100 registers over 1.2 by 0.8 mm. Two
trials cloned every clock gate whose registers spread over a limit, at the end of placement: the
sinks were halved at the median of the longer side of their box until each part was within the
cluster size (and no part under 16 sinks), each part but the nearest got a clone of the gate with
every input on the gate's own nets, placed at the part's centre, and the enable nets were
repaired. Both ran to the ECO stage in folders of their own, against a baseline built the same way,
whose clock tree database matched release 1.3's to the last figure. The spread is the registers'
arrival spread at the slow corner on the flow's extraction, which reads 0.391 ns on release 1.3
as sign-off does.

===================================== ================ ======================= =======================
Figure                                Baseline (r13)   Clones over 0.5 mm      Clones over 0.8 mm
===================================== ================ ======================= =======================
clones                                none             458 of 81 gates         260 of 65 gates
spread after the tree (1% to 99%)     0.270 (0.155) ns 0.215 (0.162) ns        0.269 (0.171) ns
clock buffers                         4,946            5,524                   5,189
clock power, slow corner, estimate    19.48 mW         21.60 mW                21.12 mW
global route overflow (report)        174 on 151 edges 315 on 264 edges        63 on 58 edges
ECO setup                             +0.230 ns        -0.121 ns               +0.222 ns
ECO spread (1% to 99%)                0.391 (0.211) ns 0.434 (0.314) ns        0.459 (0.267) ns
===================================== ================ ======================= =======================

Both widened the routed spread. The record gates stopped being the late end, but the extra
branches that the tree builder then balanced put small gated branches at both ends (a head gate
clone with 13 registers early, a steal entry gate late). The first also lost setup on engine 3's
answer to sums path, with 0.16 ns more clock skew against it. Both needed the equivalence proof
of the layout to accept copied clock gates, and the capture simulation to map clones to their
gates. Release 1.3's tree is kept, and the spread of this release is given below.

Hold repair
-----------

``make hold-cost`` counts the cells that hold repair added at each stage (new cells named by the
repair, and delay cells), with their area, their power in sign-off's table for the virus workload,
and the endpoints in their fan-out cones:

=========== ======= ============ ============ ==========
Stage       Cells   Area (um2)   Power (uW)   Endpoints
=========== ======= ============ ============ ==========
place           83          662          7.6         23
cts          1,118       12,127        174.2      1,201
grt            980        9,729        204.8      1,731
route            1            7          0.0          2
eco          3,659       29,170        109.1      4,789
all          5,841       51,696        495.8      6,646
run r13      5,818       49,731        535.5      5,338
=========== ======= ============ ============ ==========

The hold cells are 4.7% of the 123,606 placed cells, 2.2% of the standard-cell area and 0.34% of
the 145.9 mW. Their leakage is 0.85 uW. An endpoint counts where a hold cell lies in its fan-in
cone, so one cell in front of a fanout counts at every end behind it.

Most hold cells pad scan data pins of the cluster table's ``sums_q`` registers, because the flow
repairs hold in the functional mode, where those pins' hold checks stay. The cells on SRAM inputs
are an eighth of the count and 60% of the power, since they switch with the workload. Against
run r13, with its margin of 0.1 ns, the release has 23 more hold cells and 1,300 more endpoints in
their cones, and 40 uW less of their power. 49 slew and repair buffers became delay cells in hold
repair and are counted apart (366 um2).

Figures
-------

===================================== ======================= ======================= =======================
Figure                                Run r12 (release 1.2)   Run r13 (release 1.3)   Run r14 (release 1.4)
===================================== ======================= ======================= =======================
setup slack, worst mode and corner    +0.102 ns               +0.233 ns               +0.299 ns
hold slack, worst mode and corner     +0.022 ns               +0.101 ns               +0.108 ns
setup with every filler grounded      +0.086 ns (flow)        +0.219 ns (flow)        +0.193 ns (flow)
worst clock pin slew, typical corner  109.6 ps                111.0 ps                107.2 ps
core clock spread, slow corner        0.506 ns                0.391 ns                0.525 ns
core clock mean insertion, slow       2.074 ns                2.202 ns                2.409 ns
global route overflow (router)        158 tracks              84 tracks               39 tracks
static drop, VDD                      13.1 mV (1.09%)         13.6 mV (1.13%)         13.5 mV (1.13%)
static drop, VSS                      14.8 mV (1.24%)         16.5 mV (1.38%)         15.8 mV (1.31%)
power, virus workload                 146.6 mW                145.2 mW                145.9 mW
placed cells                          121,290                 123,950                 123,606
routed wire                           10.50 m                 9.79 m                  9.87 m
views check                           not recorded here       failed (twr_valid)      passed
sign-off verdict                      FAIL (record)           OPEN (drc, 'tool:')     OPEN (drc, 'tool:')
as a release                          FAIL (drc: the notch)   FAIL (drc: the notch)   FAIL (drc: the notch)
===================================== ======================= ======================= =======================

Every data pin is within its limit in sign-off's electrical check (worst an SRAM data input of
claim bank 7 at 0.437 ns at the slow corner, against its 0.595 ns). ``make spare-table`` passes
every check on the ECO layout. ``make fill-coupling`` reads +0.298 ns with no fill and +0.193 ns
with every metal filler on ``VSS``, and hold at the fast corner falls from +0.108 to +0.059 ns.
Grounded fill cost 11 ps in run r13 and costs 105 ps here, because the worst path now carries
clock skew: on claim bank 3's steal count to the drain's ``correction[58]`` the launch clock is
0.40 ns after the capture clock without fill (2.598 against 2.197 ns) and 0.48 ns after it with
the fill grounded (2.778 against 2.294 ns), since the long west branch to bank 3 gains more
capacitance. 83 ps of the cost is that skew and 25 ps the data path. Sign-off's +0.299 ns holds
it.

Worst paths
-----------

``make worst-paths`` on the run's timing folder, over every mode and corner:

====== ===== ====== ================================================= ======================================================
Slack  Check Corner Start                                             End
====== ===== ====== ================================================= ======================================================
+0.299 setup slow   u_growth.g_bank[3].u_bank.steal_count[3]          u_growth.u_drain.correction[58]
+0.335 setup slow   u_growth.g_engine[3].u_engine.answer[29]          u_growth.g_engine[3].u_engine.dphi_step[20]
+0.352 setup slow   u_growth.g_engine[3].u_engine.answer[29]          u_growth.g_engine[3].u_engine.dphi_step[42]
+0.390 setup slow   u_growth.g_bank[3].u_bank.steal_count[3]          u_growth.u_drain.correction[57]
+0.395 setup slow   u_growth.g_engine[3].u_engine.answer[29]          u_growth.g_engine[3].u_engine.dphi_step[19]
+0.108 hold  fast   u_growth.g_engine[3].u_engine.g_set[0].eta[5]     u_growth.g_bank[3].u_bank.u_sram.b_rdata[31]
+0.109 hold  fast   u_growth.g_bank[2].u_bank.g_steal_entry[5].entry  u_cluster_table.corr_energy_q[12]
+0.113 hold  fast   u_growth.g_engine[0].u_engine.g_ready[1].list[50] u_growth.g_engine[0].u_engine.g_ready[0].list[41]
+0.116 hold  fast   u_growth.g_bank[2].u_bank.g_steal_entry[3].entry  u_growth.g_bank[2].u_bank.g_steal_entry[2].entry[7]
+0.116 hold  fast   u_growth.g_bank[1].u_bank.g_steal_entry[4].entry  u_growth.g_bank[1].u_bank.g_steal_entry[1].entry[13]
====== ===== ====== ================================================= ======================================================

The two bank 3 to drain paths are limited by clock skew: bank 3's steal count sits on the late
west branch of the tree and the drain's ``correction[57:58]`` on an earlier one, 0.40 ns apart,
and the data path runs through the crossbar strip with small repair cells of drive 1 and 2
driving up to 124 fF. The engine 3 paths are logic-bound, 36 cells of the multiply
and compare from an answer word to the next step, as in runs r11 and r13. The five hold paths are
register-to-register paths that the timing ECO padded to its 0.105 ns in its own timing, which
equals sign-off's within a picosecond. No SRAM input or port is among the hold paths; the tower
inputs come at +0.139 ns.

What was not run
----------------

- The region attempts were judged at global routing and stopped there, as was the attempt
  without register spreading.
- The clock gate trials were run to the ECO stage and timed on the flow's extraction, not by
  sign-off. Their clock power is the router's estimate at the slow corner with default activity.
- The unit map gives a cell the unit of its nearest registers, so logic shared between units
  (the crossbar's selects above all) is counted with the engines and banks beside it.
