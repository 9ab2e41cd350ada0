Integration notes
=================

Nidd-TOPO is placed in the chip as one hard block with an L-shaped outline, whose upper-right quarter is left to the chip's link receiver. This chapter lists what the chip top must provide and what it can rely on. The outline and pin figures are those of the current floorplan and are fixed at RTL freeze.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Port
     - Clock
     - Requirement
   * - ``core_clk``
     - 120.24 MHz
     - Three times the bunch-crossing clock, from a drive 8 buffer of the chip's tree
   * - ``hclk``
     - 50 MHz
     - The fabric clock, asynchronous to ``core_clk``
   * - ``tck``
     - 20 MHz at most
     - Asynchronous to both
   * - ``core_rst_n``
     - ``core_clk``
     - Asserted asynchronously, released by the chip's own synchronizer on ``core_clk`` between 0 and 3.0 ns after the clock edge at the block's port registers
   * - ``hresetn``
     - ``hclk``
     - Released between 0 and 9.0 ns after the ``hclk`` edge, as AMBA asks of HRESETn
   * - ``trst_n``
     - ``tck``
     - Released between 0 and 10.0 ns after the rising edge of ``tck``

Each reset is used directly inside the block, so the release window above is the block's recovery and removal budget. A reset released outside it can leave registers a cycle apart. The three resets can be asserted in any order and alone. What each does is described in the interface chapter.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Ports
     - Edge
     - Budget outside the block, from the mean clock arrival at the port registers
   * - ``twr_*``
     - Notch's inner edges
     - Inputs arrive within 3.0 ns
   * - ``clu_*``
     - Left edge
     - Outputs must be taken within 4.2 ns
   * - ``ahb_*``
     - Bottom edge
     - 9 ns each way
   * - ``jtag_*``, ``trst_n``
     - Bottom edge
     - 10 ns of each half period
   * - ``scan_*``, ``test_mode``, ``scan_en``
     - Bottom edge
     - 40% of the 40 ns shift period on each side

Inputs are timed with a drive 4 buffer in front, clocks with a drive 8 buffer, and every output with a load of 15 fF.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, each fed from the chip grid by five taps on TopMetal1: at the bottom-left, bottom-right and top-left corners, at the notch's inner corner and in the middle of the bottom edge. TopMetal2 is free for the chip over the whole block. The static drop limit of 2% per rail at 1.25 times the power-virus power is shared between the block and the chip, and the block is held to 1.6% at the virus power.

Test
----

Ten scan chains are stitched by location: chains 0 to 7 on ``core_clk``, chain 8 on ``hclk`` and chain 9 on ``tck``. ``test_mode`` is 1 in shift and capture, and it routes every reset copy that crosses a domain straight from its pin. Memory BIST runs from the TAP. The IDCODE value 0x00000001 is a placeholder that chip integration replaces with the chip's own.

Hand-off views
--------------

``make views`` writes the views of the block into ``build/views`` from the database of the timing ECO stage, which is the layout that sign-off reads. None of them is committed, and the whole target takes about a minute on 3 threads (52 s on the ECO database of run e07). A new layout is taken up by running it again.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``nidd_topo.gds``
     - The ECO stage's GDS with the cell and SRAM layouts merged in, as sign-off's DRC and LVS read it (a hard link)
   * - ``nidd_topo.v``
     - The scan-inserted netlist of the final layout, filler included (a hard link)
   * - ``nidd_topo.supply.v``
     - The same netlist with the ``VDD`` and ``VSS`` ports and every supply connection, for the chip's LVS
   * - ``nidd_topo.lef``
     - The abstract, described below
   * - ``nidd_topo_slow_1p08V_125C.lib``, ``nidd_topo_typ_1p20V_25C.lib``, ``nidd_topo_fast_1p32V_m40C.lib``
     - Liberty timing models, one a corner
   * - ``nidd_topo.slow.spef``, ``nidd_topo.typ.spef``, ``nidd_topo.fast.spef``
     - Extracted parasitics of each corner
   * - ``sdc/*.sdc``
     - The constraints of the four modes as sign-off reads them, with ``nidd_topo.sdc`` beside the mode files that source it

The abstract is written by the router's ``write_abstract_lef``, and ``flow/scripts/abstract_lef.py`` then cuts its blockage back to the L. ``SIZE`` is the bounding rectangle of 3,797.76 by 2,373.84 um, and the L itself is drawn on the ``OVERLAP`` layer, so the notch carries no blockage and no pin. Metal1 to TopMetal1 are blocked over the L, with a gap of the layer's widest spacing rule around every pin of that layer (0.6 um up to Metal5, 1.64 um on TopMetal1). TopMetal2 is free over the whole block. The signal pins keep the router's layers, shapes and antenna figures: ``ANTENNAGATEAREA`` of the gates behind each input, and ``ANTENNADIFFAREA`` of each output's driver and of any antenna diode on the net. ``ahb_htrans[0]`` drives no gate and has no gate area. ``VDD`` and ``VSS`` are pins on every TopMetal1 strap of the block, the straps under the five taps of each rail included, so the chip joins them from TopMetal2 through TopVia2.

The timing models come from the router's ``write_timing_model``, in one session for each corner with that corner's libraries and parasitics alone loaded. With several corners in one session the fast model would get the slow clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Corner
     - Cells
     - SRAMs
     - Parasitics
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - nominal times 1.12
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal times 1.0
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C`` (the kit has no -40 C view)
     - nominal times 0.88

The kit's extraction rules are nominal, and the layout flow scales them as sign-off does. The slow and fast SPEF are the ECO stage's own, and the typical one is the nominal extraction passed through ``flow/scripts/scale_spef.py`` at a factor of 1.0. Each model is written from the functional mode's constraints with the clock tree propagated, less the ``set_driving_cell`` of the three clock ports, whose delay would otherwise be counted into every arc (the session keeps its copy in ``build/views/CORNER``). The router indexes each clock-to-output table by the capacitance of the whole port net, the block's own wire included, while the chip's timer gives the table only the load outside the block. Read unchanged, the slow model gave ``scan_out`` and some ``clu_data`` bits up to 83 ps early, because their nets inside the block carry as much as 18 fF (``scan_out[1]``). ``flow/scripts/model_loads.py`` therefore lowers every index of that axis by its first point, the port net alone, and the router's own model stays in ``build/views/CORNER/nidd_topo.router.lib``.

The chip must treat the models as follows:

- Setup and hold at the inputs include the block's 5% derates and no clock uncertainty. The chip adds its own uncertainty and must not derate these checks again.
- Clock-to-output arcs carry no derate. The chip's cell derates (1.05 late, 0.95 early) must apply to them, as they do to any cell arc.
- The crossing bounds between the clocks (``set_max_delay -to``) are left out, so ``core_rst_n`` has an ``hclk`` setup arc in the model where flat timing has a maximum delay of 20 ns. That arc is one ``hclk`` period of 20 ns, so the model is no looser than the flat block.

``make views-check`` runs ``flow/scripts/check_views.py`` after every ``make views``. It holds the views to the layout and to the specification, in these checks:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Passes when
   * - ``ports``
     - The LEF's signal pins are the netlist's ports with the same directions, and all its pins are the supply netlist's ports
   * - ``pin_edges``
     - Tower inputs lie on the notch's two inner edges, cluster outputs on the left edge, and the AHB, JTAG, test, clock and reset pins on the bottom edge, each inside the L and on Metal2 to Metal4
   * - ``obstructions``
     - ``SIZE`` is the die's box, the ``OVERLAP`` shapes are exactly the L, Metal1 to TopMetal1 are blocked over the L except within 2 um of their own pins, and nothing is blocked or drawn in the notch or on TopMetal2
   * - ``supply_pins``
     - Each of the ten taps in the floorplan's ``power_sources.tsv`` lies on a TopMetal1 pin shape of its own net
   * - ``antenna``
     - The antenna areas equal those that the kit's cell LEFs give for the instances on each port's net
   * - ``timing_CORNER``
     - The model's operating conditions are the corner's, and every setup, hold and clock-to-output arc agrees within 15 ps with the flat block's ``report_checks`` in the same session, plus the rounding of the report's four-digit figures

The flat figures are the worst path from each input and to each output, for each edge and for setup and hold, written as JSON lines to ``build/views/CORNER/ports.jsonl``. The setup of an input at the clock port is the data path delay plus the library setup time, less the capture clock's latency and its reconvergence credit, and the hold follows in the same way. The clock-to-output time is the arrival at the port less the launching edge. The model's tables are read at the clock port's slew, at each input's own slew and at each output's 15 fF load, and its clock-to-output times are scaled by the derates of the session's constraints. Arcs under a path exception are left out of the comparison and listed.

Results of ``make views`` on the ECO database of run e07, worst difference of the model from flat timing:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Corner
     - Arcs (setup and hold, clock to output)
     - Setup and hold
     - Clock to output, late
     - Clock to output, early
   * - slow
     - 542, 448
     - +12.3 ps
     - +6.9 ps
     - -3.6 ps
   * - typ
     - 542, 448
     - +9.0 ps
     - +3.0 ps
     - -2.5 ps
   * - fast
     - 542, 448
     - -13.5 ps
     - -3.9 ps
     - +2.7 ps

The largest setup and hold differences are on ``scan_in[7]`` at the fast corner and ``ahb_haddr[15]`` at the slow corner. ``make views-faults`` plants each case of ``tests/cases/views_faults`` in the views it has read, and every case must make its check fail: a tower pin on the bottom edge, a missing cluster pin, blockage in the notch and on TopMetal2, a tap without its strap, an input without its gate area, a setup arc 50 ps late, the router's model with its load axis unmoved, and the slow model handed over as the fast one. All nine fail as they must.
