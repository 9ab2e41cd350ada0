Reference model
===============

The reference model (``model/nidd_model.py``) is a cycle-exact Python model of the core-clock datapath of Nidd-TOPO. It steps once per core cycle and keeps the state that the plan gives as registers: the event control, ingest and the seed queue, the claim banks with their ingest and steal buffers, the rotation and the adjacency service, the engines, the steal drain, both cluster table copies and the record output. The RTL is compared with it in two ways. The testbench checks the cluster output cycle by cycle against ``expect.hex`` of each case, and where a run differs the model's trace shows the first cycle at which the datapath went another way.

The model is written from the plan's sections Event timeline, Growth and Cluster table and records, and where those leave a choice it takes the readings listed below. Numbers such as G = 264, the six-cycle round trip and the buffer limits stand once, as constants at the top of the model.

Running it
----------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``python3 model/gen_cases.py [NAME ...]``
     - Writes ``tests/cases/NAME/`` for every case (or the named ones), the traces under ``build/model_traces/NAME/`` and the virus figure in ``build/model_traces/virus_efficiency.txt``
   * - ``python3 model/nidd_model.py tests/cases/NAME [--trace FILE]``
     - Runs the model on a case directory and compares the output, the counters, the accepted starts and EXPANDED with the case files (exit status 1 on any difference)
   * - ``python3 -m pytest model/test_model.py``
     - Hand-worked timelines, record arithmetic, event control and one broken model per invariant

``--engines`` selects ENGINES (3, 4 or 5) in both scripts. The case files are written for four engines, which ``config.hex`` records. The whole set of cases takes under a minute, most of it spent on ten extra virus runs that give the spread of the figure.

What it covers
--------------

Everything in the core clock domain between the port registers is modelled, from the tower word on ``twr_*`` to the record on ``clu_*``. The tables and thresholds are given to the model directly, as the testbench loads them over AHB before the stimulus starts. ``CTRL.enable`` can be driven per cycle.

The model does not cover the AHB slave, the registers as seen over AHB, table access, the TAP, memory BIST, resets, ``core_busy`` or STATUS, or any macro timing beyond the claim pipeline. It also keeps no reduced widths. Sums are held as Python integers and checked against the table widths (26, 31, 31 and 11 bits) when the records are formed, so an overflow raises an error instead of wrapping.

The claim banks are modelled as the macros are used. A claim's read is sampled at the end of c+2, the decision in c+4 takes the bypass from the decisions of c+2 and c+3, and the model checks every decision against a second, always current copy of the bank. This makes a missing or wrong bypass show up as an error in the model itself.

Invariants
----------

Each check raises ``InvariantError`` when it fails. Every one of them is seen to fail on a deliberately broken model in ``test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - When
   * - A tower is held by at most one cluster, and every owner in the bank equals the lowest rank that claimed the tower
     - Cycle 548 of each event
   * - Cluster energies plus the energy of unowned classed towers equal the event's classed energy, and each rank's table count and energy equal the towers it holds
     - Cycle 548 of each event (truncated events included, since every response reaches the table)
   * - Ingest buffer at most 8 entries, steal buffer at most 6
     - Every cycle
   * - Every ingest buffer empty
     - Cycle G of each event
   * - A claim carries the parity of the window it was issued in
     - At each decision
   * - Every engine send and correction applied by cycle 547
     - At each table update
   * - The bypassed read word equals the stored word
     - At each decision
   * - At most two ready entries per engine, claims in flight never below zero
     - Every cycle

Trace format
------------

A trace is a text file with one event per line, sorted by cycle. The first field is the cycle in the stimulus numbering of the case (the line number of ``stim.hex`` without its header), the second names the event, and the rest are decimal numbers. Towers are 10-bit addresses (eta times 32 plus phi).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Line
     - Meaning
   * - ``C START p``
     - Accepted start of an event of parity p (C is its cycle 0)
   * - ``C REFUSED``, ``C DROP valid``, ``C DROP sop``
     - Refused start, and an event dropped for a missing ``twr_valid`` or an inner ``twr_sop``
   * - ``C INGEST bank address``
     - Ingest buffer head written on port B
   * - ``C SEEDS n``
     - Seed list copied (cycle 262 of the event)
   * - ``C SEED engine rank tower``
     - Seed given to an engine. Its claim register holds it from C+1
   * - ``C SLOT engine slot tower rank``
     - Tower moved from the ready queue into expansion slot 0 to 3, whose claims can go out from C+1
   * - ``C CLAIM engine slot tower rank``
     - Claim issued into the request register of slot 2e+i
   * - ``C BANK bank tower rank result``
     - Decision in the bank (``won``, ``steal`` or ``refused``). The engine sees it at C+2
   * - ``C STOP bank rank tower``
     - Correction drained from the steal buffer of a bank and applied to the table. The engines see the stop notice for rank at C+1
   * - ``C SEND engine rank count energy eta_sum dphi_sum truncated seed_lost``
     - Engine send to the cluster table at the end of C
   * - ``C WINDOW expanded unissued``
     - End of the growth window (cycle 519 of the event)
   * - ``C RECORD rank data``
     - Record on ``clu_data`` (hexadecimal) in cycle C

Test cases
----------

Every case uses the default lattice and events at the 288-cycle spacing unless said otherwise. The counters are the final values in ``config.hex`` for four engines.

.. list-table::
   :header-rows: 1
   :widths: 13 57 30

   * - Case
     - Content
     - Result
   * - basic
     - Five events of four to eight isolated blobs with random noise reciprocals, one seed per blob
     - 33 records, none truncated
   * - virus
     - Eight events at full rate, every tower above the seed threshold, four energy peaks far apart (one per engine) that move and change every event
     - 32 records, all truncated, 24 seeds unissued per event, towers per window 0.860 of peak
   * - lowhalf
     - As virus, with every seed in eta rows 0 to 15
     - 32 records, 23 truncated, towers per window 0.843 of peak
   * - dense
     - One event of 32 clusters of seven towers (a seed and its six neighbours, nothing classed elsewhere), ranks shuffled over the grid
     - 32 records, 4 truncated
   * - adjacent
     - Three events with adjacent seeds of rank 0 and 1, placed so that rank 1 wins other towers before rank 0 steals its seed. Rank 1 is stopped and sends no record
     - 3 records, the last event truncated
   * - truncation
     - Four events of six large clusters that meet and run past the window, with a steal issued in the last window cycle (event 1, bank 0)
     - 24 records, 22 truncated
   * - malformed
     - A missing ``twr_valid`` at word 100 and at word 255, a ``twr_sop`` at word 80, starts 18 and 3 cycles early, a start exactly 288 cycles after the last one, and stray words outside events
     - 5 events, 6 dropped, 15 records
   * - seam
     - Three events of clusters across the phi seam and on eta rows 0 and 31, including the corners
     - 14 records
   * - backlog
     - One event on its own neighbour table. Engines 0, 2 and 3 grow one large region on the default lattice for the whole window, and engine 1 takes every other seed. Its first cluster ends with 12 claims that all win, so the seed it takes next waits 12 cycles for its claim behind the FIFO backlog, and the seed's neighbour list waits in expansion slot 2 meanwhile
     - 26 records, 5 truncated, EXPANDED 255. An expansion claim issued before the seed claim gives 254
   * - branching
     - One event on its own neighbour table, with one tree of 256 towers for each engine. Each tower lists up to six towers of its own tree that no other tower lists, so every claim wins, both lanes push, and the backlog count holds the claims of every engine again and again (734 lane cycles in all)
     - 4 records, all truncated, EXPANDED 147. An engine that ignores the backlog count gives 323
   * - steal_burst
     - One event of five regions of full-energy towers whose seeds steal from each other, so that the drain gives two corrections for two different even ranks in one cycle
     - 3 records (seeds 79, 266 and 654), each holding its whole group
   * - steal_traffic
     - Eight events at ordinary spacing, two of them carrying clusters with mixed noise, in which the drain gives two odd-rank corrections in each of two cycles while an odd-rank send waits
     - 6 records
   * - sweep
     - Three events of four regions, each holding a low-rank seed and reached by a high-rank seed along a short path, so that four engines steal at once and banks are skipped for their steal buffers
     - 20 records, 8 truncated, 11 bank skips for a steal buffer

The malformed case keeps every drop clear of claim traffic, so its outputs do not depend on when the appends of a dropped event stop.

Readings of the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where
     - Reading taken by the model
   * - Engine steps, order within a cycle
     - Every condition reads the registered state at the start of the cycle. A stop notice of step 1 already acts on steps 2, 3, 5 and 6 of the same cycle, a refused seed claim of step 2 on steps 3, 5 and 6, and step 5 fills a slot freed by steps 1 or 4 in the same cycle
   * - Engine step 6 (fetch)
     - "Ready entries plus reads in flight" is counted at the start of the cycle, before the ready head of step 5 leaves
   * - Engine step 7 (done)
     - Evaluated on the registered state, so a cluster whose last response arrives in cycle g is done, sent and made inactive in g+1. A refused seed claim ends its cluster the same way
   * - Engine step 8 (free)
     - Evaluated on the registered state. A set made inactive in g frees the engine from g+1, and a new seed takes the lowest-numbered set that was inactive at the start of g
   * - Engine step 2 (full FIFO)
     - "Already holds 256 entries" counts the entries at the start of the cycle plus earlier pushes of the same cycle. The pop of step 6 makes no room in that cycle
   * - Backlog count
     - pushes(g) counts towers actually written into the FIFO
   * - Slots emptied by a stop
     - Not counted as expanded
   * - Window end
     - A seed never issued has its seed-pending flag cleared with the seed register, so its cluster ends in growth cycle 256 with no towers. It still counts as issued for UNISSUED
   * - Dropped event
     - Every word accepted before the error is appended at cycle k+6 and offered to the seed queue, nothing after it
   * - Inner ``twr_sop`` with enable low
     - The event in progress is dropped and counted, and the refused start is not counted
   * - Record eta and phi
     - Divided by the full 26-bit energy sum, not by the saturated field
   * - Case files, accepted events
     - A counts every accepted start, dropped or not, and the EXPANDED list repeats the previous value for a dropped event
   * - Bank contents after reset
     - Class 3 (never written) in both halves

Known misses
------------

The dense event reports all 32 clusters with all their towers, but ranks 28 to 31 are flagged truncated. An engine grows its eight clusters two at a time, one pair about every 65 growth cycles, so its eighth cluster still has claims to issue at the window's end (the plan's throughput section gives the arithmetic). ``test_dense_event_completes_28_clusters`` checks that in this layout 28 clusters complete and that each one beyond truncates the next rank from 28 up. ``test_dense_event_completes_every_cluster`` fails for this reason and is kept as a listed miss. Other layouts of such clusters complete 28 to 32 with four engines, and not always ranks 0 to 27, because seed issue gives each rank to the lowest-numbered free engine.

The power virus expands 293.7 towers per window with four engines (mean of events 2 to 8), 0.860 of the peak of 341.3, against a goal of 0.85. With the first engine of the specification (three expansion slots, seed neighbours fetched only after the seed claim returned) it gave 0.808; the runs record of the slot count gives the comparison. The lowhalf case gives 0.843.
