r06 and r07: wider grid, correlated extraction and the timing ECO
=================================================================

The layout was rebuilt from the same synthesized netlist with a heavier power grid and two more
placement keep-outs (commits 9d0dd02 and a0dc36f), routed, finished, and signed off as run r06.
The timing ECO stage was then added (commit a5f8987) and the ECO layout was signed off as run
r07. Stage figures are the flow's own summaries; sign-off figures are from the two reports.

Grid and congestion
-------------------

TopMetal1 straps went from 6 to 12 um and Metal5 straps from 2 to 4 um, because the drop of run
r05 was read as a sheet problem between the five feed points. The first try also let the via
stacks from the rails grow to the straps' width, and global routing then overflowed by 55,600
tracks: a 12 um stack every 20 um takes the Metal2 and Metal4 tracks under it. With the stacks
held to four cuts across, the overflow fell to 3,252 tracks, and half-density blockages where the
bank channels and the gap between the pairs meet the column gap, and at the adjacency channel's
mouth, took it to 2,225 (130% at (1051, 576) um at worst). Detailed routing was started there.

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
     - cell area (um2)
     - note
   * - placement
     - +0.691
     - 0
     - -0.521 / -0.216
     - 3,593,238
     - ideal clocks, before hold repair
   * - clock trees
     - +0.521
     - 0
     - +0.181 / +0.100
     - 3,716,256
     - setup repaired with 0.1 ns in hand
   * - global route
     - -0.294
     - -0.994
     - +0.180 / +0.100
     - 3,747,656
     - +0.113 before repair; 2,225 tracks of overflow
   * - finished
     - -0.148
     - -0.273
     - +0.259 / +0.088
     - 3,751,241
     - extraction scaled as sign-off scales it; +0.140 unscaled
   * - timing ECO
     - +0.039
     - 0
     - +0.259 / +0.088
     - 3,751,834
     - 24 buffers for slews, 2 cells resized, 38 hold buffers, 113 cells moved

Extraction
----------

Run r06 read the finished layout at -0.153 ns of setup on 2 endpoints, where the flow's own
extraction had read +0.140 ns. Sign-off notes that the kit's rules are nominal and that it reads
the slow corner at 1.12 and the fast corner at 0.88 times their capacitance. The flow now scales
its SPEF the same way (flow/scripts/scale_spef.py), and read the same layout at -0.148 ns. The
kit's max and min rule files were tried first and gave absurd loads in the router's extraction
(setup at -10 ns), so they are not used.

The worst path of run r06 ran through a 560 fF net with a 1.75 ns edge, and three pins were over
their slew limit (2.544 ns against 2.507) in the electrical check::

  FAIL  electrical   33 of 37 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst _118333_/B1 2.544 ns (at most 2.507)
  FAIL  slack        81 of 87 items passed
        fail setup/func/slow_1p08V_125C: -0.15299 ns (at least 0), u_growth.g_engine[0].u_engine.answer[55]
        to u_growth.g_engine[0].u_engine.g_set[1].energy[24]; 2 of 46584 endpoints miss

The ECO stage (make eco) buffers with a 30% slew margin, repairs setup and hold on the scaled
parasitics, legalizes only new and resized cells, routes the changed nets and fills again. The
repair first stopped at -0.076 ns while every existing cell was locked, and at the same figure
with slack weighted higher; it closed once the lock was set only after the repair.

IR drop
-------

The wider straps left the drop where it was (VDD 1.73%, VSS 2.14%, against 1.72% and 2.04% in
run r05). The current table of the ir check shows why: the TopMetal1 strap under each feed point
carries 20 to 30 mA for its first 300 to 500 um, and the drop along it alone is 12.8 mV on the
bottom-middle VDD strap and 12.5 mV on the middle VSS strap, which holds both middle VSS feeds.
Cells within 30 um of a feed point already sit 6 to 16 mV down. Both middle feeds stand in the
crossbar strip, where Metal5 straps are left out, so their current spreads more slowly still.
The next grid puts local Metal5 straps around every tap and the two middle VSS feeds on straps of
their own. The drop stays in signoff/pending.

Sign-off
--------

Run r07, on the ECO layout (report excerpt)::

  PASS  electrical   37 of 37 items passed
  FAIL  slack        84 of 90 items passed
        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
        fail pending/recovery/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 1.7274 % (at most 1.6), 20.7 mV at _071939_ (2655.25, 634.708)
        fail drop/VSS: 2.1431 % (at most 1.6), 25.7 mV at rebuffer38525 (1229.46, 941.525)

Setup and recovery are met in every mode and corner. The slack check failed only on the six
pending rows that no longer had a miss under them; they were removed after the run.
A slack-only run on the same layout with the corrected pending list then passed::

  PASS  slack        84 of 84 items passed
  figures: period_ns=8.316 setup_slack_ns=0.11908 hold_slack_ns=0.073448

The whole run r07 gave SIGNOFF FAIL with 27 checks passed, slack failed on the stale rows alone
and ir open. Power at the typical corner is 147.7 mW (150.2 in run r04). The clock report on the
ECO layout gives a core clock insertion of 2.618 ns on average with a spread of 0.460 ns at the
slow corner, and now reads the TAP's falling-edge output register from its own edge (0.773 ns).

After the finishing and ECO stages were made to share their filler, GDS and parasitics code
(commit 1e7cb83), both were run again from the same routed database. Their summaries were
unchanged, and a slack and electrical run on the new ECO output passed with setup at +0.11891 ns
(+0.11908 in run r07) and hold at +0.073448 ns, so the layout is not bit for bit the one of run
r07. The whole sign-off was not repeated on it.
