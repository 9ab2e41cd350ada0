p10: where the spare groups go
==============================

The spare groups of release 1.1 were placed by ``flow/spares.tcl`` after the timing-driven global
placement, and six settings of where a group may sit were tried from the same floorplan at four
threads, each carried through global routing and most through the timing ECO. The flow without
spares, rebuilt the same way, gave run r09's global routes byte for byte, so each row differs
from the first by the spares alone.

================================================ ============= ===========================
Groups placed                                    Overflow      Setup after the timing ECO
================================================ ============= ===========================
none (the flow of run r09)                       23 tracks     +0.005 ns
clear of macro halos and blockages only          107           not run
90 um from partial blockages                     44            not run
150 um from partial blockages                    19            -0.239 ns (4 endpoints)
150 um, and none between two bank pairs          334           -0.183 ns (17 endpoints)
150 um, bins at most 35% filled                  92            not run
150 um, bins at most 45% filled (kept)           29            +0.038 ns
================================================ ============= ===========================

The overflow beside the column gap moved by tens of tracks with small changes of placement
elsewhere, so the kept setting is the best of those tried, not an optimum. Groups 55 and 70 um
from the column gap's mouths raised the overflow from 23 to 107 tracks around them, which is why
every group keeps 150 um from a partial blockage.

Sign-off's structure, equivalence, timing, clock, constraint and electrical checks on the kept
layout all passed but one: ``trst_n`` drove the TAP's TDO register directly, because setup repair
after the clock tree had taken the port's buffer out again. The clock stage now keeps each input
port's net once it is buffered (design review L12). Setup read +0.008 ns and hold +0.073 ns.

Two changes were tried afterwards at eight threads on the layout of release 1.1, after a review
of the code found that two groups (85 and 86) had been given the same place and that the routing
stage's legalization had moved one gate and a tie cell of group 4 by 170 um:

=============================================================== ==================================
Change                                                          Timing ECO, the flow's own timing
=============================================================== ==================================
none (release 1.1)                                              +0.153 ns
a chosen place kept out for later groups, spares held after     -0.069 ns (16 endpoints)
placement
spares held after placement alone                               -0.089 ns (6 endpoints)
=============================================================== ==================================

Both were taken back, and the shared place and the drift stand as listed weaknesses of release
1.1. With either change the timing ECO fell short on paths into growth engine 3's step
registers. Why the held spares cost that much was not found.
