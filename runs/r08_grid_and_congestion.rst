r08: the new grid, global-route overflow and the layout that was signed off
============================================================================

The grid chosen in record g08 (Metal5 straps between the rails, every eight rows, through the
crossbar strip) and the noise channel of 160 um went into the flow at commit 0448cce. The
layout was rebuilt from the same synthesized netlist (2,076,036 um2 of cells at the floorplan,
as in run r07). Each try below is a placement, clock trees and global route from the floorplan,
in a scratch folder at four or six threads; they take about four minutes each.

Global-route overflow
---------------------

Overflow is the router's own count against the adjusted capacity (GRT-9010), after the repair on
the global routes. Every try kept the grid of 0448cce unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Overflow (tracks)
     - Setup at global route (ns)
   * - 0448cce
     - grid of g08, noise channel 160 um, pair gap ends at 35%
     - 920 (Metal3 677, Metal5 233)
     - +0.011
   * - e1
     - pair gap widened to 129 um, bank channels narrowed to 167 um
     - 1,326
     -
   * - e2
     - SRAM straps every 30 um instead of 15
     - 868
     -
   * - e4
     - 35% over 250 um of the pair gap and the bank channels beside the right column
     - 5,176
     -
   * - e5
     - e2, and Metal3 at 80% of its tracks
     - 523
     -
   * - e6
     - e5, and no core Metal5 straps in the pair gap's first 250 um beside the right column
     - 46
     - +0.310
   * - e7
     - e6 with that window 350 um and 35% over 200 um
     - 337
     - +0.290
   * - e8
     - e6 with 150 rounds and the full route after repair, pair gap widened as in e1
     - 102
     - -1.045
   * - e9
     - e6 with 150 rounds and the full route after repair, 35% over 200 um of the pair gap
     - 321
     - -0.812
   * - e10
     - e6 with 150 rounds and the full route after repair, 50% over the next 90 um of the pair gap
     - 174
     -
   * - e11
     - e6 with 150 rounds and the full route after repair, column gap 257 um and crossbar 366 um
     - 6,116
     - -4.833
   * - 3cf0087
     - e6 with 150 rounds, a full route after the repair, Metal3 at 85%
     - 23 (Metal3 12, Metal5 4)
     - +0.133
   * - eA
     - 3cf0087 with the Metal5 window 350 um
     - 52
     - +0.573
   * - eC
     - 3cf0087 with the pair gap ends at 25%
     - 122
     - -0.140

The overflow always sat where the gap between the bank pairs meets the right column, between
x = 1000 and 1200 um: the right column's steal and response buses run through it to the drain,
which the placer puts in the column gap. Taking core Metal5 straps out of that end of the gap
removed most of it (e5 to e6). Keeping cells out of more of the gap, widening the gap or the
column gap moved the overflow into the bank channels' ends and raised it, and cost setup. The
spread between tries with one setting changed is several hundred tracks, so only the large steps
above are read as effects.

Metal3 is set to 85% of its tracks in global routing because run r07's detailed route filled its
tightest place, at (1051, 576) um, to 130% of the 65% that 0.35 left, so to 84.5%, with no marker.
The router was still lowering the overflow at its fiftieth congestion round (71 tracks, then 43),
so it gets 150. The repair's incremental routes added overflow where the first route had none, so
the repaired netlist is routed again from the start.

Not met: global routing still ends with 23 tracks of overflow, one track on each of 23 gcell edges
(capacity 29, usage 30, at y = 619 um beside the lower edge of bank 6), and detailed routing was
started from there. The detailed router cleared its own markers in three rounds, and only the 66
notch markers of record d08 were left.

Detailed route
--------------

After the routed-timing repair, setup was +0.157 ns and hold +0.103 ns in the flow's own
reports (slow corner for setup, both corners for hold).
