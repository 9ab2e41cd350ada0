n08: netlist simulations on the ECO netlist of run r07
======================================================

We ran the four netlist simulations and their bad inputs on the ECO netlist of run r07, the
last layout signed off (``build/eco/nidd_topo.v`` of the timing ECO stage, commit a5f8987,
written 2026-12-22 23:50, sha256 759732f368f9a992...). A flow run was rebuilding the build
folder at the same time, so the netlist and the chain order were copied out first and every
check read the copies. The benches were those of commit 6a8ae67, which adds
``bist-fault-sim``: BIST through the TAP with faulty models of the claim bank, FIFO and noise
table macros in place of the kit's, with a stuck cell in claim bank 5, FIFO 2 and the noise
table. The simulator and its build were held to 4 CPUs.

Chain order
-----------

``build/place/scan_chains.tsv`` had already been rewritten by the newer placement (01:25),
and it does not fit this netlist. The chain table stops at the first member of every chain::

    chain 0 position 0: SCD of u_growth.g_bank[0].u_bank.g_ingest_entry[4].entry_word[13]$_DFF_P_
      comes from pin Q of u_growth.g_bank[0].u_bank.g_ingest_entry[7].entry_word[13]$_DFF_P_,
      not from port scan_in[0]

Stitching follows the placed locations, so a chain order belongs to one placement. We rebuilt
the placement of runs r06 and r07 in a scratch folder outside the repository, from commit
a0dc36f (RTL, synthesis script and placement scripts are unchanged since then) and the
synthesized netlist of the build folder, with 4 threads in 50 s. Its chain order matches every
link of the ECO netlist, and ``scan-sim`` used it.

.. list-table::
   :header-rows: 1

   * - Chain order
     - Chain table
     - scan-sim
   * - ``build/place``, newer placement
     - fails on the first link of every chain
     - fail
   * - placement of a0dc36f, rebuilt
     - 10 chains, every link traced, none inverted
     - pass

Results
-------

Wall times are for the make target and include the simulator's build, with the load average
near 4.5.

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
     - Result
   * - ``scan-sim``
     - 6.7 s
     - pass, 10 chains (four of 2,749 and four of 2,748 flops on core_clk, 215 on hclk, 93 on
       tck), 2,749 bits each in 5,499 shift cycles, no mismatch
   * - ``reset-sim``
     - 1.4 s
     - pass, all 10 outputs known after each reset, 718 core cycles
   * - ``bist-sim``
     - 4.3 s
     - pass, done after 10,642 core cycles, fail bits 0x0000
   * - ``bist-fault-sim``
     - 3.5 s
     - pass, done after 10,642 core cycles, fail bits 0x8420 (claim bank 5, FIFO 2, noise table)
   * - ``netlist-faults``
     - 30.5 s
     - pass, all 7 bad inputs fail their checks

The fault run's log::

    stuck cells in claim bank 5, FIFO 2 and the noise table, fail bits 0x8420 expected
    MBIST_STATUS after 40 polls, 10642 core cycles: refused 0 done 1 busy 0 fail 0x8420
    STATUS after the run: 0x00000019
    PASS bist-fault-sim: done after 10642 core cycles, fail bits 0x8420 as expected, 3 s

``reset-sim`` failed on earlier placed netlists because chains ended on flops without a reset.
It passes here, since placement now ends every chain on a flop with a reset.

The new check on bad inputs
---------------------------

With the data input of claim bank 5's status flop tied low in a copy of the netlist (case
``bank_fail_flag_low``), ``bist-sim`` still passes and ``bist-fault-sim`` fails::

    PASS bist-sim: done after 10642 core cycles, fail bits 0x0000 as expected
    bist check: memory claim bank 5 (fail bit 5) passed with a stuck cell
    FAIL bist-fault-sim: simulator exit 1 after 5 s: BIST FAIL

Without the two-port faulty model, on a missing netlist and with ``STUCK_BANK=9`` it fails
before the simulation::

    FAIL bist-fault-sim: no faulty model of RM_IHPSG13_2P_256x32_c2_bm_bist (...)
    FAIL bist-fault-sim: no netlist /tmp/netsim/none.v
    FAIL bist-fault-sim: STUCK_BANK=9, expected 0 to 7

Moving the faults (``STUCK_BANK=0 STUCK_FIFO=3``) gave fail bits 0x8801, as expected.

Not checked
-----------

This is run r07's netlist, not the final one. The final run (``make signoff``) repeats all
four on its own ECO netlist with the chain order of its own placement. The simulations have
zero delays and no SDF, and the adjacency macros have no faulty model, so their stuck bits
are not simulated on the netlist.
