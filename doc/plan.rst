Nidd-TOPO plan
==============

Nidd-TOPO is the topological clustering block of a radiation-tolerant trigger processor. Ninety-six of these chips share the events of the detector, each taking every 96th bunch crossing, so one block sees one event every 288 cycles of its 120.24 MHz core clock (three times the 40.08 MHz bunch-crossing rate). An event is 1,024 tower energies on a grid of 32 eta rows by 32 phi columns, phi wrapping around. We weigh each tower by a stored reciprocal noise, rank the 32 most significant seeds, grow the seeds in rank order through a programmable neighbour table on four growth engines, and send one record per cluster, starting exactly 560 cycles after the event's first word. This document is the specification of the block as a design. What is seen at the ports and in the registers is in the interface chapter, and the tool flow in ``tools/README.rst``.

Nidd-TOPO is one flat level, ``nidd_topo``, with 15 SRAM macros and about 32,000 cells, so flat timing is the sign-off timing.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Event control (``topo_event_ctrl``)
     - Checks starts and word validity, keeps the 288-cycle spacing and the event parity, and times every later phase from the event's cycle 0
   * - Ingest (``topo_ingest``)
     - Reads one noise word per input word, forms four significances with four 16 by 16 multipliers, classes the towers and sends one bank word per tower to its claim bank
   * - Seed queue (``topo_seed_queue``)
     - Keeps the 32 best seed candidates sorted, taking four a cycle
   * - Seed issue (``topo_seed_issue``)
     - Gives seeds in rank order to free engines and counts those left at the window's end
   * - Growth engines (``topo_engine``, ENGINES of them)
     - Each pops towers from its FIFO, fetches their neighbour lists and issues two claims a cycle, keeping the sums of its clusters
   * - Crossbar (``topo_crossbar``)
     - Connects the engines' 2 x ENGINES request slots to the eight banks by a fixed rotation, registered both ways
   * - Claim banks (``topo_claim_bank``, 8)
     - Read, decide and write each claim, with bypass, and merge the ingest writes
   * - Steal drain (``topo_steal_drain``)
     - Takes two steal corrections a cycle to the cluster table and to the engines
   * - Adjacency (``topo_adjacency``)
     - Serves neighbour lists from two interleaved macros by a fixed rotation
   * - Cluster table (``topo_cluster_table``)
     - Two copies of 32 entries: seed, sums, count and flags
   * - Record unit (``topo_record``)
     - Compacts the non-empty ranks, divides the weighted sums and sends the records
   * - AHB slave and registers (``topo_ahb_slave``, ``topo_regs``)
     - AHB-Lite front end on ``hclk`` and the core-side registers, counters and table access, joined by a handshake
   * - TAP and memory BIST (``topo_tap``, ``topo_mbist``)
     - IEEE 1149.1 TAP on ``tck`` and a March C- controller on ``core_clk``, with a collar in each SRAM wrapper

Towers and banks
----------------

Tower t = 4k + j is lane j of input word k, at eta = t[9:5] and phi = t[4:0]. Its claim bank is (2 eta + phi) mod 8 and its word in that bank is {p, eta, phi[4:3]}, where p is the event parity. Each bank therefore holds 128 towers of each of the two events in flight. One input word writes four different banks.

On the default lattice the six neighbours of a tower in bank b lie in banks b+1, b+2, b+3, b-1, b-2 and b-3 (modulo 8), never in b or b+4. For example tower 0x025 (eta 1, phi 5) is in bank 7, and its neighbours (1,6), (2,5), (2,6), (1,4), (0,5) and (0,4) are in banks 0, 1, 2, 6, 5 and 4.

A bank word holds the energy (bits 15:0), the class (17:16, 0 none, 1 growth, 2 seed candidate), the owner rank (22:18) and the visited bit (23).

Event timeline
--------------

Cycle 0 is the cycle in which the event's first word is on the pins.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycles
     - What happens
   * - 0 to 255
     - Words on the pins
   * - 6 to 261
     - Ingest appends the bank words of word k to the banks' ingest buffers at the end of cycle k+6, and offers the seed candidates of word k to the seed queue in the same cycle
   * - 262
     - The seed list is final and is copied into seed issue and into cluster table copy p
   * - 264 to 519
     - Growth window, growth cycles g = 0 to 255 (G = 264)
   * - 520 to 543
     - Claims in flight complete, engines send their sums, corrections drain
   * - 547
     - Cluster table copy p is final
   * - 560 to 560+N-1
     - N records (N at most 32)
   * - 288
     - The next event may start. Its window begins at 552 and uses the other halves

G is set by the ingest writes. The previous event's window ends at its cycle 519, which is this event's cycle 231 or earlier, and its last claim writes land by cycle 235. From then on every bank's write port is free for ingest. A bank's ingest buffer holds at most 8 words then, and it receives at most two words in any three cycles, so in the 27 cycles from 236 to 262 it drains completely, the last word (appended at the end of cycle 261) landing by the end of cycle 262. G = 264 leaves one cycle of margin, and an assertion checks that every ingest buffer is empty at G.

The record timing is set by the drain. The last claim is issued at g = 255 (cycle 519) and decided in cycle 523. Each bank's steal buffer holds at most 5 corrections (below), so 40 at most wait after the window, and two a cycle drain them by cycle 543. Engines send their last sums when their last response has arrived (cycle 525 or so). The table takes every send and correction by cycle 547, the record unit reads it from cycle 548, and its dividers have the results ready for cycle 560.

The double buffering follows from these times. A bank half is last read by its event at cycle 523 and rewritten by the event two later from cycle 582. A table copy is read from 548 to 591 and loaded again by the event two later at cycle 838.

Ingest
------

Word k is registered at the pins in cycle k. The noise word k is read in cycle k+1, the four products E x R are formed in two pipeline stages, the classes in the next, and the bank words travel to the banks in cycle k+6, across the block from the notch's inner corner to the long leg. The seed queue takes the candidates of word k in cycle k+6 as well. It keeps its 32 entries sorted by significance and then by tower address, so rank 0 is the most significant candidate.

Growth
------

The growth is exact to the cycle, because truncated records depend on it. The Python reference model (``model/nidd_model.py``) follows this section literally.

Rotation
~~~~~~~~

In growth cycle g, bank b serves request slot s = (b - 2g) mod M, where M is 8 for up to four engines and 10 for five, if s < 2 x ENGINES. Slot s belongs to engine s div 2. With four engines, engine e owns banks 2e + 2g and 2e + 2g + 1 (modulo 8), so two engines never meet on a bank and each engine sees every bank once in four cycles. With three engines two banks go unused each cycle, and with five each engine rests one cycle in five. Adjacency macro m serves engine (g + m) mod max(ENGINES, 4) in growth cycle g, if that number is below ENGINES.

Claim pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - c
     - The engine puts the claim (tower, rank, parity) into the request register of the slot that owns the bank
   * - c+1
     - Crossbar: the bank takes the request of the slot that owned it in cycle c
   * - c+2
     - The bank reads the word on port A
   * - c+3
     - The read data is registered at the macro's pins
   * - c+4
     - Decision, port B write, response register, steal correction into the steal buffer
   * - c+5
     - Crossbar returns the response to its slot
   * - c+6
     - The engine acts on the response

The round trip is six cycles. The decision of cycle c+4 must see the writes decided in cycles c+2 and c+3 on the same word: the first one lands on the same edge as the read, which returns undefined data, and the second after it. Both are bypassed from the bank's last two decisions, the more recent first.

.. list-table::
   :header-rows: 1
   :widths: 34 16 24 26

   * - Word
     - Result
     - Port B write
     - Correction
   * - Class 0
     - Refused
     - None
     - None
   * - Not visited
     - Won
     - Visited, owner = rank
     - None
   * - Visited, owner = rank
     - Refused
     - None
     - None
   * - Visited, owner ranked below
     - Won, steal
     - Owner = rank
     - Old owner, energy, tower
   * - Visited, owner ranked above
     - Refused
     - None
     - None

Port B carries the claim write of the cycle if there is one, and otherwise the head of the ingest buffer. In a growth cycle a bank whose ingest buffer holds 3 words or more, or whose steal buffer holds 2 corrections or more, is skipped by the rotation. A skip decided in cycle c frees port B in cycle c+4, so the buffers are bounded: claims issued in the four cycles before the skip can still write or steal, which gives at most 3 + 4 = 7 ingest words (capacity 8) and 2 + 3 = 5 corrections (capacity 6).

Two corrections a cycle leave the steal buffers, taken from the non-empty buffers in bank order starting at bank g mod 8. Each goes to the cluster table, which subtracts the tower from the old owner, and to every engine as a stop notice, seen in the next cycle.

Engines
~~~~~~~

An engine works on at most two clusters at once: the current one, and the previous one while its last claims are in flight. Each has a rank, its seed, a stopped flag, a seed-pending flag, its sums (energy, energy x eta, energy x dphi, count), the number of claims in flight and a truncated flag. dphi is the tower's phi relative to the seed's, wrapped into -16 to 15. Behind the FIFO (capacity 256) the engine keeps two towers ready with their neighbour lists or being read, and four expansion slots, each holding one tower's neighbours still to be claimed. The plan began with three slots. The reference model gave 0.81 of peak under the power virus with three, 0.85 with four and 0.86 to 0.88 with four slots and the speculative seed expansion below, so we took the last.

In every growth cycle the engine does the following, all from the registered state and taking effect at the cycle's end.

1. A stop notice for one of its ranks stops that cluster. Its slots are emptied, its entries in the ready queue and the FIFO are thrown away when they come to the front, and its won towers are no longer pushed. Its claims in flight complete.
2. Each response (slot 0's first) decrements its cluster's claims in flight. A won tower adds to the sums and, within the window and if the cluster is not stopped, is pushed into the FIFO. A push into a full FIFO is dropped and flags the cluster truncated. A refused seed claim stops the cluster and marks it seed-lost, so it gives no record. Like a stop notice, it already acts on steps 3, 5 and 6 of the same cycle.
3. Within the window, each slot issues one claim to its owned bank unless that bank is skipped. A seed claim waiting for that bank goes first, and otherwise the oldest expansion slot with a neighbour in that bank issues its lowest such neighbour. A cluster's expansion claims wait until the cycle after its seed claim was issued, so the seed's response is always the cluster's first. No claim is issued in a cycle whose FIFO backlog count (below) is 4 or more.
4. A slot whose last neighbour was claimed is freed, and its tower counts as expanded.
5. The head of the ready queue moves into the lowest free slot, with every neighbour other than the tower itself pending. A head of a stopped cluster is thrown away, and a head with no neighbour counts as expanded at once.
6. A FIFO head of a stopped cluster is thrown away. Otherwise, if fewer than two towers are ready or being read and the adjacency macro of the head's parity serves this engine in this cycle, the head is popped and its neighbour list read. It is ready two cycles later.
7. A cluster with nothing left to expand and no claims in flight is done, and its sums go to the cluster table.
8. An engine with a free cluster set is free and can take the next seed once its current cluster, the active one whose seed it took last, has had its seed claim's response and has nothing left to expand. The seed tower is pushed into the FIFO as it is taken, so its neighbour list is read while the seed claim is in flight. This speculative expansion saves about ten cycles at the start of every cluster. If the seed claim is refused, the neighbours won meanwhile stay with the seed-lost rank until the owner of the seed takes them, which in an event that finishes in the window it always does.

The FIFO is a 256 by 16 two-port macro behind a small register stage, and it behaves as an ideal queue: a tower pushed at the end of one cycle can be popped in the next, at up to two pushes and one pop a cycle. Because the macro takes one write a cycle, the engine keeps a backlog count, backlog(g+1) = max(0, backlog(g) + pushes(g) - 1), and stops claiming while it is 4 or more.

At the end of growth cycle 255 every cluster that still has a seed claim waiting, towers to expand or claims in flight is flagged truncated, and its expansion state is emptied. Responses still arriving add to the sums, and each cluster is sent once its last response is in.

Seed issue gives at most one seed a cycle, the next rank to the lowest-numbered free engine, within the window. Seeds not given by its end are counted in UNISSUED.

Throughput
~~~~~~~~~~

An engine issues two claims a cycle at most, and a tower on the default lattice needs six, so the peak is min(2 x ENGINES, 8) x 256 / 6 towers per window, 341 with four engines. The sustained figure falls short of it because each engine's first expansion waits for its seed claim's round trip, because the rotation leaves slots unused where no pending tower has a neighbour in the owned bank, and because skipped banks lose their slot. The goal is 85% of peak with four engines on the virus test case, measured by the EXPANDED counter as the mean of events 2 to 8. The case has eight events 288 cycles apart, flat noise (reciprocal 1.0) and both thresholds at 1. Each tower's energy is the largest of a random 1 to 255 and, for each of four peaks at (eta, phi) = (a, s), (a, s+16), (b, s+8) and (b, s+24), 60,000 - 2,500 d plus a random 0 to 200, where d is the tower's distance from the peak in lattice steps, and at most 65,535. The rows a (7 to 9) and b (23 to 25), the offset s (0 to 7) and every energy are drawn afresh for each event (``model/gen_cases.py``, generator seed 11). The model gives these fractions of the peak of 341.3:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Virus instance
     - Four engines
     - Five engines
   * - The virus case (with five engines, five peaks at (5, s), (5, s+16), (16, s+8), (16, s+24) and (27, s+4))
     - 0.860
     - 0.864
   * - The virus case with generator seeds 100 to 109
     - 0.865 to 0.888
     - 0.861 to 0.875
   * - The lowhalf case: peaks in rows 2 and 14 (with five engines, at (2, s), (2, s+13), (2, s+26), (12, s+6), (12, s+19)), rows 16 to 31 at most 255, generator seeds 12 (the case) to 14
     - 0.843 to 0.855
     - 0.742 to 0.756
   * - Four single towers of 60,000 placed as the four-engine virus case's peaks, every other tower 1 to 255, three draws
     - 0.837 to 0.845
     - 0.804 to 0.817
   * - No peak, every tower 1 to 255, three draws
     - 0.819 to 0.826
     - 0.789 to 0.812

The virus figure is a rate with every FIFO full. An event of many small clusters is bound by latency instead, because an engine holds two clusters and takes its next seed only once the current one has nothing left to expand. Take 32 clusters of seven towers, each a seed and its six neighbours with nothing else classed (the dense test case). Seeds go out in rank order, so each engine grows eight of them, two at a time.

A seven-tower cluster needs 43 claims: the seed, its six neighbours, and six for each neighbour (42 on average in the test case, fewer at the eta edges). A pair is 86 claims, at least 43 cycles on two lanes. The ring towers are known only once the seed's own claims come back, though. The seed claim waits up to four cycles for its bank, the seed's six claims take four more, the round trip is six cycles and the neighbour read two or more, so the first ring claim of a pair comes about 19 cycles after its first seed was taken (growth cycle 19 for rank 0). Until then the engine has only the two seeds' 14 claims to issue. In the reference model engine 0 grows its pairs like this, and the other engines lag it by one to three cycles:

.. list-table::
   :header-rows: 1

   * - Pair
     - Ranks
     - Seeds taken (g)
     - Last sums sent (g)
   * - 1
     - 0, 4
     - 0, 11
     - 71
   * - 2
     - 8, 12
     - 65, 75
     - 137
   * - 3
     - 16, 20
     - 131, 139
     - 201
   * - 4
     - 24, 28
     - 195, 203
     - 261, rank 28 truncated

A pair takes 64 to 66 cycles, so four pairs need about 262 and the window has 256. Every engine's eighth cluster (ranks 28 to 31) still has claims to issue when the window ends and is flagged truncated. Its sums are nevertheless complete, because the claims left over are those of the outer neighbours, which are not classed. In this layout seven clusters per engine are sent by growth cycle 248, so ranks 0 to 27 complete and 28 to 31 are truncated (five engines complete 30). Seed issue gives each rank to the lowest-numbered free engine, though, and engines free at different times, so in other layouts of 32 such clusters that never meet the truncated ranks need not be the highest. Over random layouts the model completes 28 to 32 of them with four engines, not always ranks 0 to 27, and 28 to 30 with five. The window cannot be made longer, because G is set by the ingest and the end by the record start at cycle 560 (see the timeline).

Cluster table and records
-------------------------

Each copy holds, per rank, the seed tower, the energy sum (26 bits), the eta sum (31 bits), the signed dphi sum (31 bits), the count (11 bits) and the truncated and lost flags, about 115 bits. The two copies are about 7,400 flip-flops, the largest share of the block's registers. An engine's send adds its cluster's sums, and a correction subtracts the tower's energy, energy x eta and energy x dphi (against the old owner's seed) and sets the lost flag. Both only add, so their order does not matter.

The table has to take corrections as fast as the drain gives them. Nothing in the growth keeps the two corrections of a cycle apart: a bank's steal buffer is refilled for as long as claims steal, so the drain can deliver two corrections every cycle, for two different ranks of one parity, from the first steals of the window to cycle 543, about 270 cycles. A port that takes one update a cycle falls one entry behind in each such cycle, and two behind when it also takes a send, so no queue in front of it is deep enough, and the table would not be final by cycle 547. The table is therefore built for the full rate. Each of the two correction lanes has a read-modify-write port of its own that reaches all 32 ranks, and each rank parity keeps a port for the engines' sends. Two corrections for one rank in one cycle are merged first, so the two correction ports never meet on a rank, and a correction for the rank whose send a send port takes in the same cycle is added to that send. A correction drained in cycle c is in the table at the end of cycle c+3, so the last one (drained in cycle 543) lands in cycle 546. A send port takes one send a cycle, and the engines' last sends leave by cycle 528, so the table is final by cycle 547 at any ENGINES.

The record unit compacts the ranks with a count above 0 and feeds two pipelined dividers, one for eta and one for phi. Phi is divided as an unsigned number by adding 16 x S to the dphi sum first, which moves the quotient into 0 to 496 and gives floor division for negative sums.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 8.316 ns
     - Everything but the two below
   * - ``hclk``
     - 20 ns
     - AHB front end
   * - ``tck``
     - 50 ns
     - TAP

The clocks are asynchronous to each other. Every crossing goes through a two-flop synchronizer wrapper (``topo_sync``) or a handshake whose data is held stable, and each has a maximum-delay bound in the constraints. Each reset is used directly in its own domain, and copies sent to other domains are synchronized, except in test mode, where they come straight from the pin.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - As above
   * - ``shift``
     - 1
     - 1
     - All three at 40 ns (25 MHz)
   * - ``capture``
     - 1
     - 0
     - Functional periods
   * - ``mbist``
     - 0
     - 0
     - Functional periods, with the BIST enable register held at 1

Scan is full, in ten chains stitched by location, each inside one clock domain: chains 0 to 7 on ``core_clk``, 8 on ``hclk`` and 9 on ``tck``. Every register bank with an enable sits behind ``topo_clock_gate``, a wrapper around ``sg13g2_slgcp_1`` whose test enable is ``scan_en``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 10 42 48

   * - Count
     - Macro
     - Use
   * - 8
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Claim banks, two events of 128 towers each
   * - ENGINES
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - Growth FIFOs
   * - 2
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Adjacency, interleaved on t[0]
   * - 1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Noise table

Every macro sits behind a wrapper that ties A_DLY and B_DLY to 1, keeps the BIST clock on the functional clock net, registers the read data at the pins and holds the BIST collar. At the slow corner the 512-word macros give data 6.3 to 6.6 ns after the clock and the others 5.1 to 5.4 ns, so no logic sits between a macro output and its register.

Floorplan
---------

The outline is an L: a 1.6:1 rectangle whose upper-right quarter is left to the chip's link receiver, sized for 52% utilization of the core by cells (with scan flops) and macros. The long leg along the bottom holds the claim banks as two columns of facing pairs in its left half, the crossbar gap and the engines with their FIFOs and the adjacency pair in its right half, and the AHB, TAP and BIST logic along the bottom edge. The short leg holds ingest, its four multipliers and the noise table at the notch's inner corner, next to the tower input pins, and the cluster tables and record unit along the left edge, next to the output pins. The floorplan chapter derives the outline from the synthesized area, places every macro by query, and gives the pins, the power grid and its feed points.

Macros take 1.394 mm2. The first synthesis gave 2.49 mm2 of cells with scan flops, so the die first grew to about 4,016 by 2,510 um, a quarter more in each direction than the plan's estimate of 3,170 by 1,980 um. The reduced RTL (run s03) brought it back to the outline below.

RTL freeze
----------

The RTL is frozen at the commit that declares this section. Later RTL changes need a reason from a report, a review or a failing test, named in the commit. The outline that the frozen design gives, step by step, as the floorplan stage computes it (its outline table in the build folder):

1. Cell area with scan flops, as the floorplan stage measures the synthesized netlist: 2,076,036 um2. Macro area, 15 SRAMs: 1,393,601 um2. Together 3,469,637 um2.
2. At 52% starting utilization the core needs 3,469,637 / 0.52 = 6,672,379 um2.
3. The core is an L, three quarters of a W by H rectangle with W = 1.6 H, inside the die by one row at the top and bottom and ten sites at the sides. Solving for H and rounding the height to whole pairs of rows (3.78 um each) and the width to the site grid (0.48 um) gives a die of W = 3,797.76 um by H = 2,373.84 um (1.5998 : 1), with the core at 6,710,029 um2.
4. The notch is the upper-right quarter: 1,898.88 um wide and 1,186.92 um tall, from x = 1,898.88 um and y = 1,186.92 um.
5. Die area: 6,761,456 um2 inside the L outline; 9,015,275 um2 for the bounding rectangle, which is the figure die_area_um2 that sign-off reports (9.0153e6 in run r04).

Constraints and budgets
-----------------------

One SDC arranged by clock and interface serves the four modes. Setup is budgeted at 8.316 ns less 0.25 ns of uncertainty and 5% derates on cells and nets, at the slow corner (1.08 V, 125 C), and hold with 0.05 ns of uncertainty at the slow and fast corners. Port budgets count from the mean clock arrival at the port registers: tower input 3.0 ns, cluster output 4.2 ns, AHB 9 ns each way. Every crossing between the three clocks is bounded by a maximum delay of one period of the receiving clock (8.316 ns into core_clk, 20 ns into hclk, 50 ns into tck), without clock latency, and its hold check is cut. The constraints chapter gives every exception and its reason.

Other chapters
--------------

The interface chapter gives the ports, registers and records. The control chapter describes the AHB handshake, the TAP, the BIST and the SRAM wrappers, the claim protocol chapter the two Murphi models and what they found, the model chapter the reference model and its test cases, and the integration notes what the chip top must provide. The design review table lists every case found against the plan and the test that covers it.
