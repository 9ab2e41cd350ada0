t08: mutant survivors and the dense event
=========================================

The last whole sign-off (run r07) left six mutants alive, three of the general draw and three of the control draw::

    survivor 20 (all): rtl/topo_sram_2p_256x32.sv:79: u_growth.g_bank[7].u_bank.u_sram.bist_read_q[1] stuck at 0 in 'bist.cmp && bist_read_q[1]'
    survivor 22 (all): rtl/topo_sram_2p_256x16.sv:74: u_growth.g_engine[3].u_engine.u_fifo.u_sram.bist_en_q inverted
    survivor 28 (all): rtl/topo_engine.sv:299: 'set_seed_issued[slot_set[k]]' stuck at 1, in the logic of u_growth.g_engine[1].u_engine.slot_open
    survivor 99 (control): rtl/topo_event_ctrl.sv:106: bit 2 of 'age_q + 9'd1' inverted
    survivor 103 (control): rtl/topo_mbist.sv:222: the case match for 'M_FLUSH: begin' stuck at 1, in the logic of u_mbist.men_q
    survivor 106 (control): rtl/topo_claim_bank.sv:195: u_growth.g_bank[7].u_bank.ingest_tail is never reset

Each new test below was first seen to fail on a scratch copy of the RTL with the mutation made by hand, outside the repository, and to pass on the RTL itself. The RTL was not changed.

BIST collars (20, 22)
---------------------

Both mutants disable the fail flag of one memory's collar, one by ignoring the read pipeline in the compare and one by clearing the flag in every cycle of the run. With good memories the flag stays clear anyway, so no run of the top-level testbench can see them. ``tests/mbist_fault/tb_bist_stuck_bits.sv`` runs the BIST through the TAP on the whole block, with stand-in two-port models that hold one stuck bit cell. It places a fault in each claim bank and each FIFO in turn, bank 7 and FIFO 3 first, and each run must end with done and exactly the fail bit of that memory. On the scratch copies::

    mutant 20: FAIL 179511.3 ns: memory 7 word 154 bit 5 stuck at 0: fail bits 0x0000, expected 0x0080
    mutant 22: FAIL 269111.3 ns: memory 11 word 33 bit 14 stuck at 1: fail bits 0x0000, expected 0x0800

The mutants check runs only the top-level testbench, so it still counts both as survivors.

Seed claim and expansion slot 2 (28)
------------------------------------

The drawn mutant opens one expansion slot of engine 1 before its cluster's seed claim has gone out. Made by hand in slot 0 it fails ``+test=heavy``, which had not caught the drawn one, and of slots 1 to 3 only slot 2 fails the new case below, which the mutants check then credits with the drawn one. So it is slot 2. A seed's neighbour list can only reach slot 2 ahead of its claim when two won towers of the engine's previous cluster enter the FIFO in the very cycle the seed is taken, and when the seed's bank stays closed until the list has been read. The model reached that state in none of about 4,700 random stimuli of one to three events (one reached slot 1, with no change at the outputs), so the new case builds it on purpose. Its own neighbour table gives engine 1 a cluster that ends with 12 claims in six cycles, all won, and engine 1 takes the next seed in the cycle the first two come back. Their pushes lift the backlog to 6 and hold every claim of the engine from the fourth to the eighth cycle after the take, so the seed claim misses its bank twice and goes out 12 cycles after the take. The seed's neighbour list reaches slot 2 in the eighth cycle, behind the first two won towers, and then waits three cycles in which the engine may claim again but has nothing else for the banks it owns. The case is ``+test=backlog``, the twelfth bench entry::

    clean RTL:  BENCH PASS (Verilator and four-state)
    mutant 28:  BENCH FAIL: backlog: EXPANDED after the window of event 0 (start cycle 3) is 254, expected 255

Control survivors (99, 103, 106)
--------------------------------

The control draw is 20 more mutants in state machines, counters, enables and resets, of which the benches must catch 14. Three survivors left it passing (17 of 20), so the bar owed nothing, but each survivor was looked at.

Mutant 99 makes the spacing counter reach its free value four cycles early, so a start 284 to 287 cycles after the last one would be taken. The malformed case now has a start 3 cycles early, which must be refused and counted in DROPPED. On the scratch copy the early event was taken::

    BENCH FAIL: malformed: EXPANDED after the window of event 7 (start cycle 2019) is 30, expected 31

Mutant 103 sends the BIST controller's memory enable to 0 in the idle, enter and leave states, where it is already 0 in every reachable state, so no input can show it.

Mutant 106 leaves bank 7's ingest buffer tail out of reset. It shows only after a core reset that falls during an event's ingest, with classed towers among the last words that bank 7 receives in a later event (eta 30 and 31). The core reset run reset only during the record output, when every bank has received a whole number of eight-word rounds. It now resets the core a second time after 29 words of an event have reached the banks, with the words still arriving, and then runs the virus case, which classes every tower, from a reload. On the scratch copy, with the reset taken out for bank 7 alone::

    BENCH FAIL: core_reset: EXPANDED after the window of event 1 (start cycle 292) is 278, expected 280
    BENCH FAIL: virus cycle 852: expected ... seed 764 count 106 ..., got ... seed 764 count 105 ...

The run passes on the RTL in Verilator and in the four-state simulator.

Dense event
-----------

The dense case (32 clusters of seven towers, 224 towers) truncates ranks 28 to 31, although the virus sustains 293.7 towers a window. The RTL agrees with the model cycle for cycle here (``+test=dense`` passes on every output cycle and on EXPANDED 217), so the question was whether the specified growth gives it. It does. An engine takes its next seed only once its current cluster has nothing left to expand, and it holds two, so each engine grows its eight clusters in pairs. A pair waits about 19 cycles for its ring towers behind the seed claims' round trip and then issues 72 ring claims, and the model's trace shows one pair every 64 to 66 growth cycles on every engine (engine 0 takes seeds at 0 and 11, 65 and 75, 131 and 139, 195 and 203). Four pairs do not fit in 256 cycles, so each engine's eighth cluster still has claims to issue when the window ends. Its record holds all seven towers and only carries the truncated bit. The engines issue claims on 65 to 67% of their lane cycles in the dense window, against 88.8% under the virus, where each engine always has towers queued.

The model gives the limit directly (five energy draws each, all alike):

.. list-table::
   :header-rows: 1

   * - Clusters of seven towers
     - Four engines
     - Five engines
   * - 28 or fewer
     - all complete
     - all complete
   * - 29
     - rank 28 truncated
     - all complete
   * - 30
     - ranks 28 and 29 truncated
     - all complete
   * - 31
     - ranks 28 to 30 truncated
     - rank 30 truncated
   * - 32
     - ranks 28 to 31 truncated
     - ranks 30 and 31 truncated

The plan's throughput section now derives the figure, ``test_dense_event_completes_28_clusters`` checks 28, 29 and 31 clusters, and the listed miss ``dense_clusters_complete`` keeps its test with the reason rewritten.

Mutants check
-------------

``signoff run signoff/nidd_topo.toml --only mutants`` ran twice, on commit 5621913 (backlog and malformed cases, 488 s) and on commit 2e2bd99 (with the reset during ingest, 460 s), on three threads. The second::

    PASS  mutants      2 of 2 items passed, 460 s
            note: survivor 20 (all): rtl/topo_sram_2p_256x32.sv:79: ... bist_read_q[1] stuck at 0 ...
            note: survivor 22 (all): rtl/topo_sram_2p_256x16.sv:74: ... bist_en_q inverted
            note: survivor 103 (control): rtl/topo_mbist.sv:222: the case match for 'M_FLUSH: begin' stuck at 1 ...

Mutant 28 was caught by ``test=backlog``, 99 by ``test=malformed`` and 106 by ``test=core_reset``. Every run passes with no mutant on.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Run r07
     - 5621913
     - 2e2bd99
   * - All modules
     - 26 of 30
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - Control logic
     - 14 of 20
     - 17 of 20 (85%)
     - 18 of 20 (90%)
     - 19 of 20 (95%)

What was not run
----------------

Besides the mutants check, only ``signoff run --only design,bench`` ran on commit 2e2bd99 (PASS, all twelve runs BENCH PASS, 16.2 s of simulation against the budget of 40 s). No whole sign-off ran. The stuck-bit bench runs outside CI, like the other fault simulation in ``tests/mbist_fault``.
