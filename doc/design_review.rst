Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later from the plan and the requirements alone. Each row is a case that failed on the plan as it then stood, with the fix that went into the specification and the test or run that covers it, and what that test gave where it has been run. Cases that later work found are in the last table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four engines with two claims each on eight banks by rotating priority: eight requests rarely form a permutation, so only about 5.25 of 8 claims are granted and the virus reaches 64 to 69% of the 341-tower peak.
     - high
     - Banks are shared by a fixed rotation (engine e owns banks 2e+2g and 2e+2g+1 in growth cycle g), and each engine keeps three towers of claims pending.
     - Bench run ``+test=virus``: 293.71 towers per window against 341.33, 0.860, equal to the model (goal ``growth_efficiency``).
   * - R2
     - Seeds of rank 0 and 1 are adjacent. Rank 0 steals the rank 1 seed after engine 1 has claimed its neighbours, and rank 1 keeps growing a fragment that rank 0 later takes again.
     - high
     - Every steal correction is also broadcast as a stop notice, and the old owner's engine stops that cluster. Its claims in flight complete.
     - Message model in ``make model`` (passes); bench run ``+test=adjacent`` (passes: the rank 1 cluster is stopped and sends no record).
   * - R3
     - Seeds left at the window's end were closed by claims one a cycle, which ran past the next event's window start and, carrying no parity, wrote the next event's half of the banks.
     - high
     - No closing claims. Seeds not issued by the window's end are dropped and counted (UNISSUED). Claims, responses and corrections carry the event parity.
     - Bench run ``+test=virus`` (24 unissued seeds per event, counted), RTL assertion on every claim's parity (never fired).
   * - R4
     - Adjacency split by address halves: four seeds in eta rows below 16 send every neighbour read to one single-port macro, capping growth at 75% of peak.
     - medium
     - The two adjacency macros are interleaved on tower parity t[0] and served to the engines by a fixed rotation.
     - Bench run ``+test=lowhalf``: 0.843 of peak, against 0.860 with the seeds spread.
   * - R5
     - A seven-tower cluster needs about 40 cycles because of the claim latency, so a dense event of 32 such clusters drops 6 or 7 seeds.
     - medium
     - The growth FIFO is bypassed when empty, and an engine takes its next seed while the previous cluster's last claims are in flight, with two sets of sums.
     - Bench run ``+test=dense``: all 32 records, but the last four are truncated (listed miss ``dense_clusters_complete``).
   * - R6
     - An engine added its sums at the window's end while a steal it issued in the last cycle was still in flight, so that tower's energy reached no record.
     - medium
     - An engine sends its sums only once nothing of the cluster is in flight.
     - Bench run ``+test=truncation``, with steals issued in window cycle 255 (passes).
   * - R7
     - A reset released through a two-flop synchronizer kept the AHB front end in reset for two more edges, so a write in the first cycle after hresetn rose was lost.
     - medium
     - Each reset is released synchronously by the chip and used directly in its own domain. Only copies sent to other domains are synchronized.
     - Bench runs ``+test=core_reset`` and ``+test=control``: an access in the first cycle after each reset (pass).
   * - R8
     - core_rst_n pulsed during an AHB handshake: the fabric side reported ERROR while the core still performed the write, and every later access was a step behind.
     - medium
     - After its own reset each side of the handshake waits for the other to be idle, a request already raised at core reset release is answered with an error and not performed, and the held address and data registers have no reset.
     - Bench runs ``+test=core_reset`` and ``+test=control``: core reset and fabric reset each during an access, then a checked access (pass).
   * - R9
     - The plan's 0.70 mm2 of cells could not hold its own flip-flops; the estimate is about 1.05 mm2.
     - medium
     - The outline is derived from first synthesis, at 52% starting utilization.
     - Runs s01 and p02: the first synthesis gave 132,179 cells and 2.16 mm2 of cells, 0.9 mm2 more than even the revised estimate; the RTL now gives about 90,000 cells.
   * - R10
     - Banks 4 and 5 are written by ingest on consecutive cycles, so "one write every second cycle" was false.
     - medium
     - At most two ingest writes in any three cycles per bank. The ingest buffer holds 8 words, and a bank with three or more waiting is skipped by the rotation.
     - RTL assertion on the ingest buffer (never fired; at most 5 of 8 in the model's cases); the bank pipeline model proves at most 6 of 8.
   * - R11
     - Hold was budgeted only at the fast corner, but the SRAM inputs need 0.8 to 1.07 ns of hold at the slow corner.
     - medium
     - Hold is budgeted at both corners. Each SRAM input gets a delay cell at its pin or the macros are clocked early.
     - Run r04, the first whole sign-off on the routed design: with the clock trees built and hold repaired at both corners with 0.1 ns in hand, slow-corner hold is +0.288 ns at worst over every endpoint, SRAM inputs among them; no hold item failed in any mode or corner.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset of one core cycle during an AHB write can fall between two hclk edges. The fabric side never sees it, the core side comes out of reset with the request still raised, and both wait for ever with ahb_hreadyout low.
     - high
     - After its reset the core side answers a request that it finds raised with an error acknowledge, without performing it. The access then ends with ERROR.
     - Bench run ``+test=core_reset``: pulses at every wait cycle of a write end with ERROR, except in the last 41 ns before ``ahb_hreadyout`` rises, where the write completes and the reset restores it (fixed; it failed before the fix).
   * - S2
     - Software clears the enable at cycle 300 of an event and writes the adjacency table while the engines still read it.
     - high
     - The block is idle only when the enable is clear, every accepted event has sent its records and no BIST runs (STATUS.idle). Table accesses, threshold writes and BIST starts are refused until then.
     - Bench run ``+test=control``: table, threshold and tables_loaded accesses refused during an event, enable cleared during the last event (pass).
   * - S3
     - An asynchronous core reset during an adjacency read may disturb the macro inside its input hold time and alter stored words, which no simulation shows.
     - medium
     - Core reset clears STATUS.tables_valid, and the enable cannot be set until software reloads both tables and sets CTRL.tables_loaded.
     - Bench run ``+test=core_reset``: enable refused after the reset until the tables are reloaded (pass).
   * - S4
     - Reset release had no port budget, so recovery and removal from the reset pins were unchecked and far registers could leave reset a cycle late.
     - medium
     - Each reset port has a minimum and maximum release delay against its clock in the constraints and the integration notes, and recovery and removal are timed in every mode and corner.
     - Constraints give each reset an input delay against its clock; recovery and removal are timed in the full sign-off run, and both are met in every mode and corner in run r07.

Review of release 1.0
---------------------

Release 1.0 (run r09) was read as the chip team would read it before tape-out. Each row names what release 1.1 did about it and the run that shows the result.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The kit's extra DRC rules were never seen to finish on the release GDS, and sign-off's release bars leave them out at this size.
     - high
     - ``make drc-extra`` runs the extra deck on the filled GDS in a configuration of its own, with four times the whole sign-off's patience and four cores, so that sign-off runs the extra deck in parts by rule, and is started as soon as the layout exists.
     - Record r09: release 1.0's GDS, 862 rules, no marker, 2 h 32 min on one core. Record r10: release 1.1's filled GDS with its spares, 862 rules, no marker, 2 h 29 min (the extra deck 2 h 12 min on one core). Record r12: release 1.2's filled GDS, 862 rules, no marker, 57 min with the extra deck in six parts by rule on four cores; whole on one core it had not ended after 5 hours.
   * - W2
     - The block added no fill and its density was never checked, while its abstract blocks Metal1 to TopMetal1 over the whole L.
     - high
     - Fill by the kit's filler on six tiles of the L (``make fill``), the kit's density rules on in sign-off, and ``make density-check`` on the L alone. Not closed: the filled L still misses the kit's global minimum on Activ and Metal1 to Metal5 and the 25% window minimum on Metal1 to Metal5, each a pending row with its figure.
     - Run r10: ``make density-check`` fails with 102 faults, listed; sign-off's main rules pass on the filled GDS, and its density rules stay open (170 markers, pending rows). ``make fill-coupling``: 38 ps of setup with every filler grounded, hold unchanged.
   * - W3
     - No spare cells, so any logic fix after tape-out needs new base layers.
     - medium
     - 96 groups of sixteen cells (eleven gates, a reset flop, four tie cells) placed after global placement by the weighted density of the logic, kept out of scan and from every repair.
     - ``make spare-table-faults`` (nine faults), ``make flow-faults`` (untied spare clock), ``make equiv-layout`` (EQUIVALENT, the 96 spare flops unread), the netlist simulations and sign-off in run r10. ``make spare-table`` on run r10's ECO layout fails its grouping check (L17).
   * - W4
     - The layout picture was 480 pixels wide, and no record named the worst paths.
     - low
     - ``make picture`` draws the whole layout at 2,200 pixels and windows of the notch corner and the crossbar strip at cell scale; ``make worst-paths`` lists the worst setup and hold paths of a sign-off run.
     - Pictures of run r10 in the README and the floorplan chapter; the five worst paths of each kind in record r10.
   * - W5
     - No document said whether clock buffers near the worst drop were considered.
     - low
     - ``make clock-share`` gives the clock cells' share of the power within 200 um of each rail's worst pin and estimates the drop again with those cells at no power, the most that spreading them could gain.
     - Record r10: clock cells are 25% of the power within 200 um of each worst pin, and with all 28 at no power the drop falls by 0.4 mV (VDD) and 0.5 mV (VSS), 3%. They were not spread, since the drop follows the distance from the feed points.

Review of release 1.1
---------------------

Release 1.1 (run r10) was read again before tape-out. Release 1.2 is the same RTL laid out again with these rows worked. Run r11 was its first layout, which left X4 open; run r12 is its release run, on the layout that closes X4.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - After the kit's filler, Metal1 to Metal5 were at 21.5 to 28.5% of the L against 35%, 96 windows were below 25%, and Activ was at 34.25%.
     - high
     - Metal fill by the router's density fill with the project's rules file (``flow/fill_rules.json``, shapes from 5 um down to the 1 um minimum at the kit's 0.42 um spacings), Activ and GatPoly fill by an own step that places the largest legal shape first. The nets of paths under 0.35 ns keep fill 1.5 um away on their layer and 0.5 um on the layers beside it. ``make density-check`` also checks every fill rule that the kit gives a value for.
     - Run r12: every layer within its global and window limits over the L (Metal2 40.7%, lowest window Metal4 at 28.7%; Activ 36.1%), ``make density-check`` passes; ``make density-faults`` on run r12's fill catches all eight planted faults, three of them new (narrow filler, close fillers, no boundary). ``make fill-coupling`` on run r12's layout: grounded fill costs 37 ps on the worst path (+0.123 to +0.086 ns in the flow's timing), which sign-off's setup slack covers; on run r11's layout it cost nothing on the worst path.
   * - X2
     - The hand-off GDS carried the L only on the die-area layer, so sign-off's density deck divided every global density by the bounding box with the notch.
     - medium
     - The filled GDS carries the L on prBoundary. The kit's global density rules now take the L's area (6,761,456 um2) and pass. Rows starting with 'tool:' stay for windows that reach into the notch (AFil.g2, MxFil.h) and for TopMetal2.
     - Runs r11 and r12: no global density marker; every window marker lies over the notch, where ``make density-check`` clips the window to the L and finds it above 25%. Sign-off's version 1.6d judges these windows as before (run r12, and its DRC alone on run r11's GDS).
   * - X3
     - ``make spare-table`` failed its grouping check on release 1.1: groups 85 and 86 shared a place, and legalization moved two cells of group 4 by 170 um.
     - medium
     - Each group's place is snapped to the rows and reserved, so no later group can take it, and every spare cell is FIRM from placement to the end. The spare check fails on overlapping groups and on a spare cell left free to move. The ECO swing behind the earlier cost was found: a setup pass whose steps were all taken back still stripped the wires of about 1,000 nets of growth engine 3, and routing them again moved the worst slack by 34 to 103 ps. Each ECO setup pass now runs as a trial and is taken back with its wires unless it gains.
     - ``make spare-table`` on the ECO layouts of runs r11 and r12 passes, ``make spare-table-faults`` on run r12's catches all eleven planted faults; record p10.
   * - X4
     - No constraint set a maximum transition, so repair worked to the library's 2.507 ns.
     - medium
     - 1.0 ns on data nets and 0.3 ns on clock nets in every mode, derived in the constraints chapter, and ``max_slew_ns`` in the configuration. Repair after placement, after the trees, at global routing and in the ECO works to them. On the first layout (run r11) 287 pins stayed over 1.0 ns: every one lay on a net that the functional mode holds constant (the one tie-high of 20,924 register resets, grown by repair into chains of one-times buffers, and the scan enable tree), which the router's timing gives no edge. Each constant pin now gets a tie cell of its own beside it, every slew repair runs with ``scan_en`` and ``test_mode`` free, clock gates with a slow output get their first buffer beside them, and the tree builder holds register clock pins to 0.26 ns at the slow corner (constraints chapter, Constant nets). Sign-off's electrical check does not report the clock limit, and run r17 had 32 tree pins over it at the slow corner, so tree buffers whose loads see over 0.19 ns on estimated wires take the strongest buffer, and the clock report fails on any clock net pin over the limit at either corner.
     - Run r12: sign-off's electrical and clocks checks pass with no pending row; the five worst setup and hold paths are in record r12. Run r18: the clock report passes at both corners (worst 0.287 ns at the slow corner) and fails on run r17's layout with 32 pins over (record r18).
   * - X5
     - Mutants 20 and 22 survived because sign-off never ran the stuck-bit BIST bench.
     - low
     - The stuck-bit bench runs as an extra bench of the top (``tests/mbist_fault/tb_bist_one_run.sv``, five runs), with the two-port SRAM stand-ins in place of the kit's models in that bench alone. An extra bench counts for coverage and mutants, not at a release.
     - ``signoff run --only bench,mutants``: 30 of 30 caught in the general draw (28 before), 20 of 20 in control logic; with its faults switched off the two survive again. Runs r11 and r12.
   * - X6
     - An engine that ignored the backlog count inside its window passed every bench run, because no case held a claim back long enough for an early claim to change a record or counter.
     - medium
     - The case ``branching`` (trees in which every claim wins) runs in ``+test=backlog`` after a reset. Outside the window an engine has no slot or seed to issue from, so a claim gate that also opened there changes no output.
     - On an engine whose gate ignores the count, four records and EXPANDED (330 against 147) differ in both simulators; the model without the limit gives 323. Run r18's bench passes.
   * - X7
     - A BIST controller that took any decided register access as a reason to refuse a start passed every bench run, because no run made a start meet an ordinary access.
     - medium
     - ``+test=control`` makes 48 starts while the bus repeats one of six accesses that must not refuse a start, at eight offsets each, and requires every start to be taken. That a start meeting a table access or a CTRL write is refused cannot be forced from the ports and has no bench run.
     - On that controller 8 of 48 starts are refused in both simulators; the RTL takes all 48. Run r18's bench passes.

Review of release 1.2
---------------------

Release 1.2 (run r12) was read again before hand-off. Release 1.3 is the same RTL laid out again with these rows worked, and run r13 is its release run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - Global routing of run r12 ended 158 tracks over the adjusted capacity on 146 gcell edges, against 22 at the end of run r11's first global route, and no record said where or why.
     - medium
     - ``make overflow-map`` maps every overflowed edge with its layer, the nets across it by kind and the cells beside it. Two thirds of r12's overflow lay in the corner of the L below the noise channel, where the timed placement, run with 23,000 tie cells in the netlist, had put small gates of growth engine 2. The ties now come after the timed placement, with the constant nets kept from its buffering, and the corner is held to 40% density. Not closed: 84 tracks on 64 edges remain, mostly at the end of the left column's upper bank channel, after five attempts (record r13).
     - Record r13: the maps of r12 and r13 in the floorplan chapter, the attempts with their figures, and the pending row ``global_route_overflow``.
   * - Y2
     - Hold was +0.022 ns at the tower inputs, because the flow read the constraints before the parasitics and so counted the port budgets from another register than sign-off, and timed every port path 64 ps kinder.
     - medium
     - Every timed stage reads the constraints again after the parasitics it times with. The rest of the gap was the extraction: the router's own gave a quarter of sign-off's resistance on the same layout with the same rules, so OpenROAD now extracts the finishing and ECO stages, as sign-off does. The timing ECO repairs hold to 0.1 ns. ``make port-check`` compares the flow's slack with sign-off's for every port group, check and corner, and ``make port-check-faults`` shows it failing on the old reading order.
     - Record r13: hold +0.101 ns at worst over every mode and corner (tower inputs +0.124 ns), ``make port-check`` within 5 ps of sign-off for every group, check and corner, and the five worst hold paths.
   * - Y3
     - Setup was +0.102 ns on claim bank 7 to the drain, and no record said why it lost about 100 ps against run r11.
     - medium
     - ``scripts/path_stages.tcl`` times one path at every stage of two layouts. The path had +0.80 ns in r11 and lost 0.68 ns: 0.37 ns of clock skew, because the tree builder had stopped balancing at its 0.15 ns bound and put bank 7 late and the drain early, and 0.30 ns of placement. The tree now gets a bound above the builder's reserve and is evened out after building.
     - Record r13: setup +0.233 ns at worst over every mode and corner; ``make fill-coupling`` on the release layout reads 11 ps for grounded fill; the five worst setup paths are growth engine 3's step logic.
   * - Y4
     - The core clock's insertion spread was 0.506 ns at the slow corner, against 0.291 ns in release 1.0.
     - low
     - ``make clock-branches`` names the sinks of every branch. The builder's own skew fell from 438 to 218 ps with the fix of Y3.
     - Record r13 and the floorplan chapter: 0.391 ns at the slow corner (run r12: 0.506 ns), the branches at both ends named and explained; every register clock pin below 111 ps at the typical corner.
   * - Y5
     - Scan capture had never been simulated on the final netlist.
     - medium
     - ``capture-sim`` loads every chain with a random state, gives one capture pulse on each clock and compares every unloaded bit with the synthesized netlist given the same state. ``capture-faults`` shows a stuck net and an open capture input failing it.
     - Netlist tests chapter; ``make signoff`` in run r13: 64 patterns, 1,426,944 captured bits, no mismatch; both planted faults caught.

Review of release 1.3
---------------------

Release 1.3 (run r13) was read again before hand-off. Release 1.4 is the same RTL laid out again with these rows worked, and run r14 is its release run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - Port buffers were not held at their pins. ``twr_valid`` drove its first cell 821 um away, so the chip would see that wire as the port's load, and the hand-off timing model missed flat timing on ``twr_valid`` by 17 to 19 ps at the fast and typical corners.
     - medium
     - Every port's buffer is set beside its pin in placement and fixed there to the end, with the cell and the port net dont_touch, and each clock port drives its tree's root through a fixed buffer at its pin (floorplan chapter, Port cells). ``make port-table`` lists each port's cell, distance, wire, load and transition, and fails on a cell that is not fixed, not kept or over 35 um from its pin.
     - ``make port-table`` and ``make port-table-faults`` (a buffer moved 300 um and a cut table both fail) in ``make signoff``; ``make views-check`` at all three corners within 15 ps. Record r14.
   * - Z2
     - Growth engine 3's logic filled the east end of the left column's upper bank channel, 1.4 mm from its FIFO, where most of the global route's overflow and the five worst setup paths lay, and no attempt had guided where the engines go.
     - medium
     - ``make unit-map`` maps every cell to its unit against the floorplan's regions. The cells in that channel are engine 3's sums datapath, which leads from its answer registers beside the banks to the cluster table's send queue of engine 3, the westmost of the four. Held to their regions by placement regions, the engines' registers or the send queues wrecked placement and global routing (up to 300,000 tracks over), and the placer's register spreading was not the cause. Not closed: the release's global route ends 39 tracks over on 31 edges (run r13: 84), in the same channel and the pair gap.
     - Record r14: the unit map and its picture in the floorplan chapter, the attempts with their figures, and the pending row ``global_route_overflow``.
   * - Z3
     - The cluster table's record gates each clock about 100 registers over 1.2 by 0.8 mm, and make the late end of the 0.391 ns spread; cloning them by register cluster had not been tried.
     - low
     - Tried and not taken. Cloning every gate whose registers spread over 0.5 mm (458 clones) or 0.8 mm (260 clones), each clone at its cluster's centre, narrowed the spread after the tree in one case but widened it after routing to 0.434 and 0.459 ns, cost 243 to 578 clock buffers and 8 to 11% more clock power, and in the first case lost setup at the ECO. Release 1.3's tree is kept.
     - Record r14, section on clock gates: both trials against a baseline built the same way.
   * - Z4
     - The timing ECO padded every hold path to 0.1 ns, and no record gave the hold cells' count, area and power or how many endpoints needed them.
     - low
     - ``make hold-cost`` counts the cells that hold repair added at each stage with their area and workload power, and the endpoints behind them; ``make hold-cost-faults`` shows it failing on renamed, missing and unpowered hold cells.
     - Record r14: the hold cells of run r13 and of the release layout.

Found in later work
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A seed given in the last cycles of the window whose claim was never issued kept its cluster set pending for ever, so the engine never finished the window.
     - high
     - At the window's end such a set clears its seed-pending flag and ends with no towers.
     - Message model: the earlier rule deadlocks in 45 states, the fixed one passes in 3.6 million.
   * - L2
     - With three expansion slots and the seed's neighbours fetched only after the seed claim returned, the virus reached 0.808 of peak against 0.85.
     - high
     - Four slots, and the seed tower pushed into the FIFO when it is taken, so its neighbours are read while its claim is in flight.
     - Runs record m01; bench ``+test=virus`` gives 0.860.
   * - L3
     - With the seed expanded speculatively, a refused seed claim could leave the lower rank holding neighbours of a tower that belongs to a higher rank.
     - medium
     - A refused seed claim stops the cluster and marks it seed-lost, which gives no record.
     - Bench ``+test=virus`` (ranks issued after their seed was taken give no record).
   * - L4
     - A one-cycle core reset that falls in the last two wait cycles of an AHB write comes after the acknowledge was sampled, so the write ends OKAY.
     - low
     - No fix: the reset restores the register, and the interface chapter states the 41 ns window.
     - Bench ``+test=core_reset`` checks the window and the restored value.
   * - L5
     - The proof of the synthesized netlist against the RTL gives no answer: 333 registers stay unpaired, among them the 180 clock gates that synthesis infers.
     - medium
     - Fixed in the proof, not the design. A copy of the netlist has the inferred gates turned back into hold multiplexers. One job proves the netlist against the copy register by register, with each library clock gate taken as the enable of its flip-flops, and a second proves the copy against the RTL from reset. Both decide in under a minute, and CI runs them.
     - ``make equiv-rtl`` (both jobs EQUIVALENT, 30 s in all); ``make equiv-faults`` (the inverted output is found, exit 1); run r06.
   * - L6
     - After filler the router's own check counts 66 shorts on Metal2 and Metal3, where sign-off's routing check counts none and its DRC deck passes.
     - medium
     - No fix in the design: the router takes the notch for an obstruction with full spacing, so a pin that ends on the notch edge is a short and one that stops up to 0.21 um short of it a spacing fault, and a rectangular die with the same pins gives none. The pins stay on the edge, where the chip's wires meet them. A pending row with a 'tool:' reason lists it, and ``make notch-pins`` stands in: every tower pin inside the L and on a notch edge, and every router marker one of them.
     - Runs r06 and d08 (drc.rpt of each routed stage: 66 markers at x = 1898.88 um or y = 1186.92 um), ``make notch-pins`` and its four bad inputs.
   * - L7
     - The first routed design misses setup by 63 ps on three endpoints, from an adjacency SRAM's read register to an engine's truncation flag, and recovery by 25 ps on one bank flop from core_rst_n.
     - medium
     - Fixed. The flow's extraction read 0.14 to 0.29 ns better than sign-off's, which scales the slow corner's capacitance by 1.12, so the flow now scales its own the same way and reads within 5 ps of sign-off. A timing ECO stage on the finished layout buffers slow edges with a 30% slew margin (one 560 fF net on the worst path), repairs setup and hold, and routes the changed nets. The recovery miss went with the rerouted layout.
     - Runs r06 (setup -0.153 ns on 2 endpoints before the ECO) and r07 (setup and recovery met in every mode and corner after it), sign-off's slack check.
   * - L8
     - The static IR drop misses 1.6% on both rails (VDD 1.73%, VSS 2.14%, run r07). Both middle feed points stand in the crossbar strip, which had no Metal5 straps, and wider straps did not change the drop. The cause was that the grid had almost no Metal5 straps at all: they lay over rails, blocked those rails' stacks, and the generator dropped them, leaving only those over the SRAMs. The rails carried the current sideways.
     - high
     - Fixed. Metal5 straps now lie between the rails, 1.4 um wide every eight rows, built in one pass with the rails and TopMetal1, and run through the crossbar strip, whose measured Metal5 use leaves room for them. Two small windows beside congested channel ends are left to signals.
     - Record g08 (breakdown by layer, grid trials: estimate 12.6 and 14.4 mV on r07's cells), run r09 (sign-off's ir check passes: VDD 1.10%, VSS 1.27%).
   * - L9
     - The dense event of 32 seven-tower clusters, 224 towers, truncates ranks 28 to 31 although the virus sustains 293.7 towers a window. An engine takes its next seed only once the current cluster has nothing left to expand and holds two, so it grows the clusters in pairs, and each pair waits about 19 cycles for its ring towers behind the seed claims' round trip. A pair takes 64 to 66 growth cycles and four pairs do not fit in 256.
     - low
     - No fix: the specified growth gives it, the RTL matches the model cycle for cycle, and the truncated records still hold all seven towers. The plan's throughput section derives the figure: 28 such clusters complete with four engines.
     - Model tests ``test_dense_event_completes_28_clusters`` (28 complete, 29 and 31 truncate ranks 28 up) and the listed miss ``test_dense_event_completes_every_cluster``; bench ``+test=dense`` (the four truncated records, EXPANDED 217, pass).
   * - L10
     - Global routing ended with 2,225 tracks of overflow (130% at (1051, 576) um) and detailed routing was started from there (runs r06 and r07).
     - medium
     - Reduced, not closed. Core Metal5 straps leave the end of the gap between the bank pairs beside the right column, the SRAM straps go from 15 to 30 um, the noise channel widens to 160 um, Metal3 is routed at 85% of its tracks as r07's detailed route filled it, and the repaired netlist is routed again from the start. 23 tracks remain, one on each of 23 edges beside bank 6, and detailed routing clears its markers in three rounds. Wider gaps and more keep-outs moved the overflow and raised it.
     - Record r08 (fifteen global-route tries), run r09 (23 tracks of overflow, then only the 66 notch markers after detailed routing; sign-off's routing check passes).
   * - L11
     - The plan said each clock crossing is bounded by one period of the faster clock of the pair, but the constraints bound it by the receiving clock's period (20 ns into hclk, 50 ns into tck).
     - low
     - Fixed in the plan and the control chapter: the bound is one period of the receiving clock, as the constraints set it.
     - Sign-off's crossings and slack checks on the constraints as written (run r09: crossings 11 of 11, slack 84 of 84).
   * - L12
     - With the spare cells in place, setup repair after the clock tree took the buffer on trst_n out again and hung the TDO register straight on the port, and sign-off's electrical check failed on it in a trial layout.
     - medium
     - Fixed. Each input port's net is kept as it is once the clock stage has buffered it.
     - Sign-off's electrical check, run r10 (37 of 37).
   * - L13
     - The flow's constraint check failed on the 96 spare flops, whose clocks are tied low and so unclocked.
     - low
     - Fixed in the check: an unclocked clock pin passes only when it belongs to a spare flop and a tie-low cell drives it.
     - ``make flow-checks`` (12 of 12) and the fault case ``untied_spare_clock`` of ``make flow-faults``.
   * - L14
     - Sign-off's density rules take the die's bounding box as the chip, so they judge eight windows wholly in the notch at 0% and divide every global density by the box.
     - medium
     - No fix in the design: the notch is the chip's. Pending rows with a 'tool:' reason for AFil.g2 and TopMetal2, and ``make density-check`` judges the L alone in the kit's windows clipped to it.
     - ``make density-faults`` (five planted faults, each caught); run r10.
   * - L15
     - Sign-off extracts from the DEF, so its timing sees no fill, and OpenROAD's extraction ignores fill written into the database as fill shapes.
     - medium
     - Margin measured rather than guessed: ``make fill-coupling`` times the ECO database with the same fill on VSS, the worst case for floating fill. On the first layout with spares the worst path lost 51 ps, so the timing ECO now repairs setup to 0.12 ns in its own timing.
     - Scratch run on run r09's layout, and ``make fill-coupling`` on run r10's: 38 ps of setup with the fill grounded, against sign-off's +0.129 ns.
   * - L16
     - The kit's filler in its batch settings cannot raise the routed metal layers to the kit's density minimums, because most gaps between wires are narrower than its squares with their spacing.
     - high
     - Not fixed. Listed with each layer's figure in the pending rows and the README.
     - ``make density-check`` on run r10's GDS (Metal2 21.5% over the L, 11.9% in the lowest window).
   * - L17
     - In release 1.1 two spare groups (85 and 86) were given the same place, and the routing stage's legalization moved a gate and a tie cell of group 4 about 170 um from their group.
     - low
     - Not fixed. Keeping each chosen place out for later groups and holding the spares after placement together left the timing ECO 69 ps short, and holding alone 89 ps, so the placement stays as it is.
     - ``make spare-table`` on run r10's ECO layout (grouping fails for the two cells of group 4); record p10.
   * - L18
     - A trial layout with the bank channels' ends held down over 120 um instead of 30 stopped in placement, because chain stitching found no flop with a reset to end chain 7 on. Stitching by location can thus fail on a placement that is otherwise legal.
     - low
     - Not fixed. The trial's floorplan change was not taken, and the release layout stitches all ten chains.
     - Record r13, attempts on the global route overflow.
   * - L19
     - Three clock gate clock pins of run r12 had 158 to 173 ps edges at the typical corner, over the 150 ps that sign-off holds register clock pins to, while sign-off counts register clock pins alone and the flow's gate buffers look at a gate's output only.
     - low
     - Not fixed in the flow. ``make clock-branches`` reports the clock gate pins with the registers, so the figure is seen on every layout.
     - ``make clock-branches`` on run r13: the worst clock gate pin is 126.4 ps at the typical corner, none over 150 ps.
