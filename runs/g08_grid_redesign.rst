g08: where the drop came from, and a grid built from it
========================================================

Run r07 signed off everything except the static drop under the power virus: VDD 20.7 mV (1.73%)
and VSS 25.7 mV (2.14%), against 19.2 mV (1.6%). Wider straps in runs r06 and r07 had not moved
it. This record takes the drop apart on r07's layout and judges new grids on the same cells
before any routing.

The estimate
------------

``make ir-estimate`` (``flow/ir_estimate.tcl``) solves both rails on a saved stage with the
instance powers of the last sign-off run's workload and the same five feed points a rail, each
a square of its strap's width. On r07's ECO layout it reads 20.75 mV on VDD at (2653.9, 635.0) um
and 25.75 mV on VSS at (1227.8, 941.2) um, where sign-off's ir check read 20.7 and 25.717 mV at
the same places. The router's own analysis read 104.2 and 114.5 mV on that layout, so the
estimate runs in OpenROAD (tools/README.rst). A solve takes about two minutes a rail.
``make grid-trial`` takes a stage's grid off, builds the grid of a given script on the same
cells, and solves it; with ``GRID_ROUTE=1`` it also routes the clock-tree stage globally.

Power of the virus run (r07)
----------------------------

=============== ========
Group           mW
=============== ========
macros (15)     58.56
sequential      46.69
combinational   21.50
clock           20.94
total           147.69
=============== ========

Each claim bank draws 4.9 to 5.0 mW, each adjacency table and the noise table 4.6 to 4.7 mW, and
each growth FIFO 1.25 mW. Internal power is 117.5 mW and switching 30.2 mW.

Breakdown
---------

Each row gives the worst drop with one group of layers made almost ideal (1 micro-ohm a square or
a cut), on r07's grid and cells. The groups overlap, so the parts do not add up.

======================================= =========== ===========
Layers made ideal                       VDD (mV)    VSS (mV)
======================================= =========== ===========
none (r07 as signed off)                20.75       25.75
TopMetal1                               10.99       14.14
via stacks and TopVia1                  10.02       11.07
Metal1 rails                            12.04       13.99
Metal5                                  20.55       24.71
Metal2 to Metal4                        20.67       25.54
======================================= =========== ===========

Making Metal5 ideal changed almost nothing, and the rails and their stacks carried half of the
drop. The current table shows why: the Metal1-to-Metal2 cuts of VDD carry 0.31 A in total, two
and a half times the rail's 0.123 A, so current was running sideways along the rails from stack
to stack. The layout had almost no Metal5 straps. Of the straps that ``flow/pdn.tcl`` asked for
every sixteen rows, 21 were built, all over SRAMs. The straps were placed over rails, so each one
blocked the stacks of the rails under it. With a separate pass the generator left them without
vias and then trimmed them. Widening straps that did not exist could not lower the drop, which
explains runs r05 to r07.

Grid trials
-----------

All trials use r07's cells and instance powers. The Metal5 straps of the trials lie midway
between two rails, 1.4 um wide, and are built in one pass with the rails and TopMetal1, which
the generator accepts. A strap 1.8 or 2 um wide cut off the neighbouring rails' stacks. The
overflow column is a global route of the clock-tree stage's cells on the trial grid, with the
routing stage's adjustments.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid change against r07
     - VDD (mV)
     - VSS (mV)
     - Global-route overflow (tracks)
   * - base
     - none, rebuilt by the trial script
     - 20.75
     - 25.75
     - 2,431
   * - t1
     - old straps also through the crossbar strip
     - 19.14
     - 23.46
     - not routed
   * - t4
     - rail stacks as wide as the TopMetal1 strap
     - 12.38
     - not solved
     - 55,600 in run r06
   * - t8
     - t1 with stacks eight cuts across and straps every 8 rows
     - 15.92
     - 17.18
     - 4,155
   * - s5
     - new straps every 4 rows, crossbar strip included
     - 9.98
     - 11.50
     - 5,864
   * - s6
     - new straps every 8 rows, crossbar strip included
     - 12.52
     - 14.35
     - 3,673
   * - s7
     - s6 without straps in the adjacency channel
     - 22.52
     - 22.58
     - 988
   * - s8
     - s6 without straps in the adjacency channel's mouth only
     - 12.58
     - 14.36
     - 2,098

Straps every four rows take a quarter of the Metal5 tracks, and the router moved the horizontal
wires to Metal3 (41.5 to 48.9% used), so every eight rows was kept. Inside the crossbar strip
the routed r07 layout used at most 68 Metal5 tracks of about 143 in any 60 um of height, so the
straps go through it. The adjacency channel's cells need the straps (s7), but its mouth, where
the engines' wires turn into both tables, overflowed with them, so only the mouth is kept clear.
The s8 grid is committed as ``flow/pdn.tcl`` (commit 0448cce).

Congestion
----------

With the s8 grid on r07's cells, the overflow left sits in two places:

================================== ========== =============================
Place (um)                         Tracks     Direction
================================== ========== =============================
x 1000 to 1100, y 500 to 700       872        horizontal, pair gap beside the column gap
x 1800 to 1900, y 1200 to 1400     647        vertical, channel beside the noise table
================================== ========== =============================

Both were there before the grid changed (802 and 606 tracks in the base trial). The noise
table's channel along the notch edge carries the routes between the tower pins and ingest, so it
goes from 100 to 160 um. The pair gaps' ends on both sides of the column gap are held to 35%
placement density over 90 um. These are floorplan changes, so they need a new placement, and the
next run (r08) shows their effect.
