p02: clock gating in synthesis and setup repair in placement
=============================================================

The placement of p01 had no repair at all and missed the core clock by 5.4 ns. Since then the
RTL has shrunk to about 90,000 cells, and the flow gained three things: clock gates inferred by
synthesis, setup repair before and after legalization, and the macro read registers held at
their macro pins. Setup figures are at the slow corner in func mode, with scan flops, clock
gates, 5% derates and 0.25 ns setup uncertainty, on estimated wires and ideal clocks. OpenROAD
alone, reading the placed DEF with the same libraries, SDC and wire values, gave the same worst
setup and hold slack as the flow.

Clock gating
------------

Synthesis now turns register enables into ``sg13g2_slgcp_1`` gates. On one snapshot of the RTL
it added 181 gates for 926 bits to the 384 that the RTL's wrappers instantiate::

  Note: [SEQ-011] module nidd_topo: 181 clock gates for 926 bits, of which 32 keep a
  multiplexer; no gate for 322 bits in small sets and 0 with a late or untimed enable

.. list-table::
   :header-rows: 1

   * - Synthesis
     - cells
     - cell area (um2)
     - clock gates
   * - without inferred gates
     - 91,507
     - 1,758,818
     - 384
   * - with inferred gates
     - 90,377
     - 1,752,396
     - 565

The saving is 1.2% of the cells and 0.4% of the area, because the RTL now gates most of its
register banks through its own wrappers. Synthesis ties the test enable of every inferred gate
low, so the scan step moves each ``SCE`` pin onto ``scan_en`` when it swaps the flops. After
placement the flow traces every gate's ``SCE`` back through the scan enable's buffer tree and
stops if one ends anywhere but the port. It found all 565 on ``scan_en`` and caught a gate that
was tied low again by hand. The floorplan check passed 17 of 17, scan chains included.

Placement repair
----------------

The first repaired run met everything before legalization but ended at -0.59 ns. Legalization
had moved some cells over 200 um out of the macro halos, and the worst path then crossed the
noise table twice (one ``o21ai`` on 0.13 pF, 1.8 ns). Setup repair now runs once more on the
legal placement. In the final run the first repair reached +0.85 ns, legalization took it back
to +0.39 ns, and the second repair brought it to +0.84 ns (+0.86 ns in the final report).

The read registers of several macros sat far from their pins: the noise table's median register
was 1.3 mm away and one FIFO's 400 um, which left the macro's slow output to drive the long wire.
Each register behind a read pin is now set just outside the halo, level with its pin, and held
there through timing-driven placement. The median distance is now 24 to 44 um for every macro.

Setup repair runs without rebuilding logic. With rebuilt cones it rewrote about 900 of them and
gained nothing. Without pin swaps as well it ended 0.32 ns lower (+0.53 ns).

Results
-------

p02a is the same netlist and floorplan as p02, placed by the previous placement script.

.. list-table::
   :header-rows: 1

   * - Run
     - cells (synthesis)
     - cell area placed (um2)
     - utilization
     - WNS (ns)
     - TNS (ns)
     - failing ends
     - hold slow / fast (ns)
   * - p01, first RTL, no repair
     - 132,179
     - 2,492,545
     - 51.8%
     - -5.38
     - -1291
     - n/a
     - -0.48
   * - p02a, previous script
     - 90,377
     - 2,207,418
     - 53.7%
     - -0.548
     - -20.8
     - 77
     - -0.534 / -0.224
   * - p02, this flow
     - 90,377
     - 2,196,807
     - 53.5%
     - +0.860
     - 0
     - 0
     - -0.572 / -0.237

Utilization counts cells and macros over the core (6.71 mm2). Hold is not repaired before the
clock tree. All 188 hold misses are at SRAM inputs (adjacency ``A_DIN``, FIFO ``A_ADDR`` and
``B_ADDR``, bank ``B_DIN``), as the plan's hold budget expects. The run took 28 s of synthesis,
10 s of floorplan and 58 s of placement on 8 threads.

Paths that stay long
--------------------

The worst path is now the adjacency read itself (``A_DOUT`` to ``rdata``, 0.12 ns of cells and
30 um of wire), which the macro's own access time sets at +0.86 ns. Behind it every path below
has 5.8 to 6.4 ns of logic in one cycle, so clock skew and routed wires will take their margin
first. They come from the run's ``worst_paths.tsv``, which folds bus bits.

.. list-table::
   :header-rows: 1

   * - Path
     - Unit
     - Slack (ns)
     - Cells, logic
     - Cause
     - Suggested RTL change
   * - ``answer`` to ``eta_step`` and ``dphi_step``
     - engine
     - +0.92
     - 32 to 36, 6.4 ns
     - two energy products, their pair sum and the set select in one cycle
     - register the two products and add the pair in the ``eta_step`` cycle
   * - ``answer`` to ``g_set[*].energy``
     - engine
     - +0.95
     - 36, 6.3 ns
     - pair sum, set select and the 26-bit accumulation in one cycle
     - delay the energy increment by a cycle, as ``eta_step`` already does for eta and phi
   * - ``dphi_step`` to ``g_set[*].dphi``
     - engine
     - +0.98
     - 38, 6.3 ns
     - 31-bit signed accumulation behind the take multiplexer
     - split the accumulator into two halves with a registered carry
   * - ``record_delay_q`` to ``u_record.read_sums_q``
     - event control, record unit
     - +0.97
     - 29, 6.2 ns, 0.23 ns of wire over 1.9 mm
     - ``record_start`` selects a table entry out of 32 ranks across the block in its own cycle
     - start the read one cycle earlier and register the rank select next to the cluster table
   * - ``steal_count`` to ``u_drain.correction``
     - claim banks, steal drain
     - +0.98
     - 26, 6.0 ns
     - a rotating search for two of eight buffers, then an eight-way select of their heads
     - register the two one-hot picks before the select
   * - ``u_noise.rdata`` to ``low_q`` and ``high_q``
     - ingest multipliers
     - +0.99
     - 30, 5.8 ns, 0.19 ns of wire over 1.2 mm
     - half a 16 by 16 bit product per cycle, 1.2 mm from the noise table
     - a second register stage in each half
   * - ``corr_rank_q``, ``corr_tower_q`` to ``g_half[*].g_slot[*].entry_q``
     - cluster table
     - +1.03
     - 35, 6.0 to 6.1 ns
     - a 32-way select of the seed phi, two 17 by 6 bit products and the merge of two corrections
     - register the single corrections before the merge
   * - ``sig_s4_q`` to ``offer_sig`` and ``offer_lane_q``
     - ingest
     - +1.03
     - 42 to 43, 6.3 ns
     - the whole five-comparator sort of four significances
     - register after the first two compare levels
   * - ``op_entry_q`` to ``g_work[*].sums_q``
     - cluster table
     - +1.05
     - 40, 6.2 ns
     - one of 16 entries selected and added into the sums in the same cycle
     - register the selected entry, then add

Not checked here: timing after the clock tree and routing, modes other than func, and hold
repair, which belong to the clock stage.
