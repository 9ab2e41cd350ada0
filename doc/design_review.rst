Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later from the plan and the requirements alone. Each row is a case that failed on the plan as it then stood, with the fix that went into the specification and the test or run that covers it. The last column says whether that test has been run on the design and what it gave.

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
     - Bench run ``+test=virus``: goal ``growth_efficiency`` from the expansion counter, against the model's prediction.
   * - R2
     - Seeds of rank 0 and 1 are adjacent. Rank 0 steals the rank 1 seed after engine 1 has claimed its neighbours, and rank 1 keeps growing a fragment that rank 0 later takes again.
     - high
     - Every steal correction is also broadcast as a stop notice, and the old owner's engine stops that cluster. Its claims in flight complete.
     - Message model in ``make model``; bench run ``+test=adjacent``.
   * - R3
     - Seeds left at the window's end were closed by claims one a cycle, which ran past the next event's window start and, carrying no parity, wrote the next event's half of the banks.
     - high
     - No closing claims. Seeds not issued by the window's end are dropped and counted (UNISSUED). Claims, responses and corrections carry the event parity.
     - Bench run ``+test=virus`` (28 unissued seeds per event), RTL assertion on every claim's parity.
   * - R4
     - Adjacency split by address halves: four seeds in eta rows below 16 send every neighbour read to one single-port macro, capping growth at 75% of peak.
     - medium
     - The two adjacency macros are interleaved on tower parity t[0] and served to the engines by a fixed rotation.
     - Bench run ``+test=lowhalf``.
   * - R5
     - A seven-tower cluster needs about 40 cycles because of the claim latency, so a dense event of 32 such clusters drops 6 or 7 seeds.
     - medium
     - The growth FIFO is bypassed when empty, and an engine takes its next seed while the previous cluster's last claims are in flight, with two sets of sums.
     - Bench run ``+test=dense``: all 32 records.
   * - R6
     - An engine added its sums at the window's end while a steal it issued in the last cycle was still in flight, so that tower's energy reached no record.
     - medium
     - An engine sends its sums only once nothing of the cluster is in flight.
     - Bench run ``+test=truncation``, with a steal issued in window cycle 255.
   * - R7
     - A reset released through a two-flop synchronizer kept the AHB front end in reset for two more edges, so a write in the first cycle after hresetn rose was lost.
     - medium
     - Each reset is released synchronously by the chip and used directly in its own domain. Only copies sent to other domains are synchronized.
     - Bench reset runs: an access in the first cycle after each reset.
   * - R8
     - core_rst_n pulsed during an AHB handshake: the fabric side reported ERROR while the core still performed the write, and every later access was a step behind.
     - medium
     - After its own reset each side of the handshake waits for the other to be idle, a request already raised at core reset release is answered with an error and not performed, and the held address and data registers have no reset.
     - Bench reset runs: core reset and fabric reset each during an access, then a checked access.
   * - R9
     - The plan's 0.70 mm2 of cells could not hold its own flip-flops; the estimate is about 1.05 mm2.
     - medium
     - The outline is derived from first synthesis, at 52% starting utilization.
     - First synthesis and placement, recorded in the runs table.
   * - R10
     - Banks 4 and 5 are written by ingest on consecutive cycles, so "one write every second cycle" was false.
     - medium
     - At most two ingest writes in any three cycles per bank. The ingest buffer holds 8 words, and a bank with three or more waiting is skipped by the rotation.
     - RTL assertion on the ingest buffer, exercised by ``+test=virus``; bank pipeline model in ``make model``.
   * - R11
     - Hold was budgeted only at the fast corner, but the SRAM inputs need 0.8 to 1.07 ns of hold at the slow corner.
     - medium
     - Hold is budgeted at both corners. Each SRAM input gets a delay cell at its pin or the macros are clocked early.
     - Routed timing at both corners (a later run; not yet made).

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
     - Bench run with a one-cycle core reset pulse during a write, then a checked access.
   * - S2
     - Software clears the enable at cycle 300 of an event and writes the adjacency table while the engines still read it.
     - high
     - The block is idle only when the enable is clear, every accepted event has sent its records and no BIST runs (STATUS.idle). Table accesses, threshold writes and BIST starts are refused until then.
     - Bench run of register and table collisions.
   * - S3
     - An asynchronous core reset during an adjacency read may disturb the macro inside its input hold time and alter stored words, which no simulation shows.
     - medium
     - Core reset clears STATUS.tables_valid, and the enable cannot be set until software reloads both tables and sets CTRL.tables_loaded.
     - Bench core reset run: enable refused before reload.
   * - S4
     - Reset release had no port budget, so recovery and removal from the reset pins were unchecked and far registers could leave reset a cycle late.
     - medium
     - Each reset port has a minimum and maximum release delay against its clock in the constraints and the integration notes, and recovery and removal are timed in every mode and corner.
     - Constraints; sign-off timing (recovery and removal items).
