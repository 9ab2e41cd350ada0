Netlist simulations
===================

Four short simulations run on the netlist that layout writes, with the kit's
cell models and the SRAM models of the kit compiled with ``FUNCTIONAL``. They
show that every scan chain shifts, that no output is unknown once the resets
have acted, that the memory BIST passes when started through the TAP, and that
the same BIST reports a memory with a stuck bit. All four run in the
four-state simulator through ``tools/simulate.sh`` with zero delays, so they
say nothing about timing. Sign-off runs the top-level testbench on the netlist
as well, and these checks do not repeat it.

``make signoff`` runs them on the ECO netlist (``build/eco/nidd_topo.v``), the
final one, with the chain order that placement wrote in the same run. Note
that a chain order from another placement does not fit, because stitching
follows the placed locations, and ``scan-sim`` then fails on the first link.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Target
     - Check
   * - ``scan-sim``
     - A pattern shifted through all ten chains comes out unchanged, with the
       chain polarity taken from the netlist
   * - ``reset-sim``
     - From an unknown start, the control outputs are known from a few cycles
       after their own reset is asserted, and every output is known once all
       three resets have acted, through a reset of each domain alone
   * - ``bist-sim``
     - A BIST run started over JTAG ends with done and no fail bit
   * - ``bist-fault-sim``
     - The same run, with a stuck bit in a claim bank, a FIFO and the noise
       table, ends with done and exactly their three fail bits
   * - ``netlist-faults``
     - Every bad input in ``tests/cases/netlist_faults`` makes its check fail

Each target takes ``NETLIST=path`` (``build/place/nidd_topo.v`` by default)
and ``scan-sim`` also ``CHAIN_ORDER=path`` (``build/place/scan_chains.tsv``).
Each one prints a last line starting with ``PASS`` or ``FAIL`` and exits
non-zero on failure. A missing kit, netlist, chain order, macro model or
simulator hook, a time-out, a crash and a log without the bench's own verdict
all count as failures. Logs go to ``build/netsim/<check>/sim.log``. The
simulator is held to four threads, and its build to four CPUs by affinity,
because the build otherwise starts a thread for every CPU.

Scan shift
----------

The bench puts the block in shift mode (``test_mode`` and ``scan_en`` at 1,
resets released, functional inputs at 0) and runs ``core_clk``, ``hclk`` and
``tck`` in phase at 40 ns. ``scan_in`` changes 1 ns after each rising edge
and ``scan_out`` is sampled 1 ns before the next one. Every chain gets its own
pseudo-random sequence, as many bits long as the longest chain, so the run is
one chain length of loading and one of unloading (about 5,700 cycles). Each
bit must come out after exactly the chain's latency, inverted if the chain is
inverted, and never unknown.

``tests/netlist/scan_chains.py`` writes the chain table that the bench reads.
It takes the members and their order from the chain order that placement
writes and checks them against the netlist:

* Every scan flop of the netlist is on exactly one chain, and chains 0 to 7
  are on ``core_clk``, 8 on ``hclk`` and 9 on ``tck``.
* The clock pin of every member traces back to its chain's clock, through
  buffers, inverters and clock gates, on the edge that the order lists.
* The ``SCD`` pin of every member traces back through buffers, delay cells and
  inverters to ``Q`` or ``Q_N`` of the member before it, or to ``scan_in`` for
  the first, and ``scan_out`` traces back to the last member.

The inverters counted on the way give each chain's polarity, since repair may
place inverters on chain links. The latency follows from the clock edges. A
rising-edge flop adds one cycle. A falling-edge flop at the head of a chain
(the TAP's ``tdo`` register leads chain 9) takes the bit half a cycle after it
is driven and adds nothing, so chain 9 of 93 flops has a latency of 93 cycles
where the other chains have their length plus one.

Reset from an unknown start
---------------------------

The clocks run at their functional periods and out of step, as in the
top-level testbench. The tower inputs stay idle, ``test_mode`` and
``scan_en`` are 0, and the bus and TAP are driven by the top-level
testbench's AHB master and JTAG driver. The run takes about 720 core cycles:

1. For 30 ns no reset is asserted, and at least one control output must be
   unknown, which shows that the run starts from X.
2. All three resets fall together and each is released 1 ns after the eighth
   rising edge of its own clock.
3. ID is read over AHB and IDCODE over JTAG.
4. Each reset is applied alone for eight cycles of its clock while the other
   domains run, each followed by an ID or IDCODE read.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Outputs
     - Sampled
     - Known from
   * - ``clu_valid``, ``clu_first``, ``clu_last``
     - falling ``core_clk``
     - 4 cycles after ``core_rst_n`` first falls
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - falling ``hclk``
     - 4 cycles after ``hresetn`` first falls
   * - ``jtag_tdo``
     - rising ``tck``
     - 4 cycles after ``trst_n`` first falls
   * - ``clu_data``, ``ahb_hrdata``, ``scan_out[7:0]``
     - falling ``core_clk`` or ``hclk``
     - 4 ``tck`` cycles after the last release in step 2
   * - ``scan_out[9:8]``
     - rising ``tck``
     - the same

An output is checked at every sample from then to the end of the run. The AHB
master also fails the run on an unknown ``ahb_hreadyout`` or ``ahb_hresp`` in
a data phase, and the JTAG driver on ``jtag_tdo`` other than 0 outside the
shift states.

Memory BIST
-----------

After a reset of all three domains, STATUS must show the block idle. The bench
moves the TAP to Run-Test/Idle, loads MBIST_CTRL with start and then reads the
19-bit MBIST_STATUS every 20 ``tck`` cycles until done or refused is set, at
most 400 times. The run passes when busy was seen, MBIST_STATUS ends with done
alone and all 16 fail bits clear, and STATUS then shows idle and bist_done
with tables_valid, bist_busy and bist_fail clear. The fail bits are decoded
into memory names as the interface chapter assigns them.

Memory BIST with stuck bits
---------------------------

A fail flag that never sets passes ``bist-sim``, so ``bist-fault-sim`` runs
the same bench against memories that must fail. The netlist places each macro
under its kit name, so the faulty models in ``tests/mbist_fault`` are modules
of the same names, and ``run.sh`` lists them in place of the kit's models for
three macro types. Each model holds one bit cell that can be stuck. The bench,
compiled with ``STUCK_BITS``, places the faults after reset through the
macros' instance names:

.. list-table::
   :header-rows: 1
   :widths: 14 34 36 8 6 8 8

   * - Memory
     - Macro
     - Instance
     - Word
     - Bit
     - Stuck at
     - Fail bit
   * - claim bank 5
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``u_growth.g_bank[5].u_bank.u_sram.u_macro``
     - 200
     - 31
     - 0
     - 5
   * - FIFO 2
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - ``u_growth.g_engine[2].u_engine.u_fifo.u_sram.u_macro``
     - 99
     - 9
     - 1
     - 10
   * - noise table
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``u_ingest.u_noise.u_macro``
     - 77
     - 13
     - 1
     - 15

``STUCK_BANK`` (0 to 7) and ``STUCK_FIFO`` (0 to 3) move the bank and FIFO
faults to another instance. The noise table is the only macro of its type, and
its model has the fault from time zero. The run passes when MBIST_STATUS ends
with done, busy and refused clear and exactly the three fail bits (0x8420 by
default), and STATUS then shows idle, bist_done and bist_fail. Any other fail
bit, one of the three missing, a missing faulty model or a netlist without one
of the three macro types fails the check. The adjacency macros keep the kit's
model, because there is no faulty model of the 512x64 single-port macro.

Bad inputs
----------

``tests/cases/netlist_faults/cases.tsv`` lists each case with the check it
targets, the file that its sed script edits (the netlist or the chain order)
and a text that the failing run must print. ``tests/netlist/faults.sh``
applies each script to a copy, makes sure that the copy differs, runs the
check on it and passes only when the check fails with that text. A sed script
that the list does not name also fails the target.

.. list-table::
   :header-rows: 1
   :widths: 24 8 38 30

   * - Case
     - Check
     - Edit
     - Seen as
   * - ``gate_test_enable_low``
     - scan
     - Test enable of the SEED_THR register's clock gate tied low
     - Unknown bits from the chain through those flops
   * - ``valid_flop_out_of_shift``
     - scan
     - Scan enable of the ``clu_valid`` register tied low
     - Wrong bits from the chain through it
   * - ``swapped_chain_members``
     - scan
     - Positions 100 and 101 of chain 3 swapped in the chain order
     - The chain table finds the netlist linking them the other way
   * - ``bus_state_without_reset``
     - reset
     - Reset pins of the AHB front end's transfer state tied high
     - ``ahb_hreadyout`` and ``ahb_hresp`` unknown
   * - ``valid_output_open``
     - reset
     - Input of the buffer in front of ``clu_valid`` left open
     - ``clu_valid`` unknown
   * - ``noise_bist_data_stuck``
     - bist
     - Bit 63 of the noise table's BIST write data tied low
     - Fail bit 15 (noise table) set
   * - ``bank_fail_flag_low``
     - bist-fault
     - Data input of the status flop of fail bit 5 (claim bank 5) tied low
     - Claim bank 5 passes with a stuck cell

The last case passes ``bist-sim``, because a clean memory never sets the flag.

Results
-------

Run n08 on a copy of the ECO netlist of run r07 (commit a5f8987), with the
chain order of its placement rebuilt at commit a0dc36f, since the build folder
held a newer placement by then:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Target
     - Wall time
     - Result
   * - ``scan-sim``
     - 6.7 s
     - pass, 2,749 bits through each chain in 5,499 cycles, no chain inverted
   * - ``reset-sim``
     - 1.4 s
     - pass, all 10 outputs known after each reset, 718 core cycles
   * - ``bist-sim``
     - 4.3 s
     - pass, done 10,642 core cycles after the start, no fail bit
   * - ``bist-fault-sim``
     - 3.5 s
     - pass, done after 10,642 core cycles with fail bits 0x8420
   * - ``netlist-faults``
     - 31 s
     - pass, all seven bad inputs fail their checks

The chains are four of 2,749 flops and four of 2,748 on ``core_clk``, 215 on
``hclk`` and 93 on ``tck``. The wall times include the simulator's build and
were taken with the machine's load average near 4.5.

The whole sign-off run r09 (commit f8d85ec, from a clean checkout) ran the four
checks on its own ECO netlist and chain order as part of ``make signoff``, and
all four passed with the same figures: ten chains of up to 2,749 bits in 5,499
shift cycles, ten outputs known after each reset, BIST done after 10,642 core
cycles with no fail bit, and with fail bits 0x8420 on the stuck-bit models.

On the placed netlist of an earlier run, ``reset-sim`` failed because most
chains ended on flops without a reset (for example
``u_seed_queue.sig_q[422]``), and in functional mode ``scan_out`` shows that
flop. Placement now ends every chain on a flop with a reset, and the ECO
netlist passes.

What is not covered
-------------------

The checks run with zero delays and no SDF, so they do not show hold or setup
in shift or at the SRAM pins. Scan capture is not simulated, and ATPG patterns
are not applied. The BIST fault run uses one stuck cell in each of three
memories at a time and no faults of other kinds (coupling, address decoder or
a stuck bit in an adjacency macro). The netlist must be written without supply
pins, because the kit's cell models have none.
