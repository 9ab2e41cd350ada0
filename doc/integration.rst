Integration notes
=================

Nidd-TOPO is placed in the chip as one hard block with an L-shaped outline, whose upper-right quarter is left to the chip's link receiver. This chapter gives what the chip top must provide and what it can rely on. The outline and the pins are fixed at RTL freeze. The supply figures come from a sign-off run, which each table names, and follow the layout.

Outline
-------

The die is the L of the plan's RTL freeze section: a rectangle of 3,797.76 by 2,373.84 um less its upper-right quarter, which gives a notch of 1,898.88 by 1,186.92 um. The core is set in from every edge of the L by one row (3.78 um) at the bottom, the top and the notch floor, and by ten sites (4.80 um) at the left, the right and the notch's vertical edge. Every corner is on the 0.48 um site grid and the 3.78 um row grid, with the block's origin at the lower-left corner of the die.

.. list-table:: Corners of the die and the core (um)
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Die
     - Core
   * - Bottom left
     - 0, 0
     - 4.80, 3.78
   * - Bottom right
     - 3,797.76, 0
     - 3,792.96, 3.78
   * - Top right of the long leg
     - 3,797.76, 1,186.92
     - 3,792.96, 1,183.14
   * - Notch corner
     - 1,898.88, 1,186.92
     - 1,894.08, 1,183.14
   * - Top right of the short leg
     - 1,898.88, 2,373.84
     - 1,894.08, 2,370.06
   * - Top left
     - 0, 2,373.84
     - 4.80, 2,370.06

The L covers 6,761,456 um2 and its core 6,710,029 um2. The DEF carries the six corners as its die area. The abstract's ``SIZE`` is the bounding rectangle (9,015,275 um2), and the L itself is drawn on its ``OVERLAP`` layer, so the chip can place the link receiver in the notch.

Pins
----

Every signal pin is a rectangle 0.2 um wide and 1.2 um long that touches the die edge, on every fifth track of its layer (2.4 um apart on Metal2 and 2.1 um on Metal3). The tower input sits on both inner edges of the notch and ends exactly on the notch edge, where the chip's wires join it. The table below gives the centre of each pin. A bus whose bits are evenly spaced takes one row, with the centre of its first bit and the step from each bit to the next. For example, ``twr_data[5]`` is at x = 1,983.28 - 5 x 2.40 = 1,971.28 um and y = 1,186.32 um. The supply pins are the TopMetal1 straps of the grid, described under Power.

``make integration-tables SIGNOFF_RUN=NAME`` writes the table with ``flow/scripts/pin_table.py`` from the layout that the last sign-off run read. The tables below come from run r18, the layout of commit bd08e66, which is release 1.7's RTL with the clock stage's trunk drivers mended. Its whole sign-off run ended SIGNOFF OPEN, with the cell count over its limit and the density windows that reach into the notch and TopMetal2's minimum open as pending rows. Its other 28 checks passed, ``lock`` and ``record`` among them (record r18). ``doc/generated/port_loads.rst`` gives every port's load (inputs) and transition at 15 fF (outputs) at the three corners, from ``make port-table`` on the same layout. Every port has one buffer beside its pin, so in run r18 a data input carries that buffer's pin and 5 to 15 um of wire, 4.2 to 7.1 fF at the slow corner (``twr_valid`` 5.15 fF), and a clock input the pin of a drive 16 buffer and 9 to 27 um of wire, 17.2 to 19.3 fF.

.. include:: generated/pins.rst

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
     - The fabric clock, from a drive 8 buffer, asynchronous to ``core_clk``
   * - ``tck``
     - 20 MHz at most
     - From a drive 8 buffer, asynchronous to both
   * - ``core_rst_n``
     - ``core_clk``
     - Asserted asynchronously, released by the chip's own synchronizer on ``core_clk`` between 0 and 3.0 ns after the clock edge at the block's port registers
   * - ``hresetn``
     - ``hclk``
     - Released between 0 and 9.0 ns after the ``hclk`` edge, as AMBA asks of HRESETn
   * - ``trst_n``
     - ``tck``
     - Released between 0 and 10.0 ns after the rising edge of ``tck``

Each reset is used directly inside the block, so the release window above is the block's recovery and removal budget. A reset released outside it can leave registers a cycle apart. The three resets can be asserted in any order and alone. What each does is described in the interface chapter. ``trst_n`` also resets the BIST status sender on ``core_clk``, whose release needs no timing against ``core_clk``, so the chip must assert ``trst_n`` at power-up like the other two, even where it has no JTAG host. In scan shift all three clocks run at 25 MHz.

The block's own ``core_clk`` tree has a mean insertion delay of 2.281 ns with a spread of 0.406 ns over its registers at the slow corner, and 1.005 ns with a spread of 0.164 ns at the fast corner (``make clock-report`` on run r18). The timing models carry the insertion delay of every clock, so the chip balances its tree against the models.

Ports and budgets
-----------------

Every budget counts from the mean clock arrival at the block's port registers, as the timing models do, and every window opens at 0 ns. An input must not change before the clock edge, and an output holds its value until the edge.

The block's constraints take for that mean the register whose clock arrives nearest it, once the parasitics are read, as sign-off does. On run r18 the tower input registers sit on the block's root tree 0.117 ns to 0.014 ns before that register at the slow corner, and the cluster output registers 0.163 ns to 0.023 ns before it. The margins left inside the block at the fast corner are +0.160 ns of hold at the tower inputs and +0.169 ns at the cluster outputs, and at the slow corner +3.219 ns and +2.050 ns of setup (``make port-check``). The flow times every port group within 5 ps of sign-off but one. It reads the AHB inputs' hold at the fast corner as +0.122 ns where sign-off reads +0.116 ns, because at that corner sign-off takes as its ``hclk`` reference a register whose clock arrives about 6.5 ps earlier than the flow's, so the port check fails on run r18 (record r18). The timing models are within 15 ps of flat timing, plus the rounding of the flat report, on every arc at every corner.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Ports
     - Clock
     - Time left to the chip
   * - ``twr_*``
     - ``core_clk``
     - Inputs arrive within 3.0 ns of the edge
   * - ``clu_*``
     - ``core_clk``
     - 4.2 ns from the output to the chip's capturing register
   * - ``ahb_*``
     - ``hclk``
     - 9 ns each way
   * - ``jtag_tms``, ``jtag_tdi``
     - ``tck``, falling edge
     - Inputs arrive within 10 ns of the falling edge
   * - ``jtag_tdo``
     - ``tck``
     - 10 ns to the test host's rising edge
   * - ``scan_in[0..7]``, ``scan_out[0..7]``
     - ``core_clk``
     - 40% of the period on each side, 16 ns in shift
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - as chains 0 to 7
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``tck``
     - as chains 0 to 7

``test_mode`` and ``scan_en`` are held constant in every mode of the constraints, so no timing is checked on them. The tester must let them settle before the next clock pulse after a change, and the delay of the block's ``scan_en`` buffer tree has not been reported. Inputs are timed with a drive 4 buffer in front, clocks with a drive 8 buffer, and every output with a load of 15 fF.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, and the chip feeds each from its grid by five taps: at the bottom-left, bottom-right and top-left corners, at the notch's inner corner and in the middle of the bottom edge. Every TopMetal1 strap of the block is a pin of its net (the supply table under Pins), and TopMetal2 is left to the chip over the whole block. The chip joins its TopMetal2 grid to the straps through TopVia2.

Sign-off's drop analysis holds each tap as an ideal source over a square of the strap's width (12 by 12 um on TopMetal1), centred on the feed point and moved along the strap where the point lies near its end. That square is the chip's requirement at each tap: an array of TopVia2 that covers at least the square, on the block's TopMetal1 strap of that net. The array may run further along the strap. The feed points are those of the floorplan (``power_sources.tsv`` in its build folder), and run r18 keeps the points used since run r07.

``flow/scripts/tap_currents.py`` takes each tap's current from the run's current table: it adds up the current of every segment that leaves a node of the tap, so the five taps of a rail add up to the rail's whole current. The figures below are those of run r18 at the virus workload, whose power is 146.3 mW at the typical corner (1.2 V, 25 C). The notch corner's ``VDD`` tap carries the largest share of the rail (40.4 mA), so the chip's grid must be strongest there.

.. include:: generated/taps.rst

Of the 146.3 mW of run r18, 58.6 mW is the SRAMs' share, which rests on the kit's Liberty power tables of the typical corner alone, so the tap currents and the drop below are estimates to that extent.

Drop budget
~~~~~~~~~~~

The specification allows a static drop of 2% per rail (24 mV) at 1.25 times the virus power, from the chip's supply to any cell of the block. The drop in the chip's grid up to a tap and the drop inside the block from the tap add. A static drop scales with the current, so the block's drop at 1.25 times the virus power is 1.25 times its drop at the virus power.

Sign-off holds the block alone to 1.6% at the virus power, which is exactly the whole 2% at 1.25 times the power. It leaves nothing for the chip. The 0.4% between the two figures is not a share for the chip, since they are taken at different powers. A split that gives the chip c% at 1.25 times the virus power holds the block to (2 - c) / 1.25 % at the virus power. For example, c = 0.4% (4.8 mV) holds the block to 1.28% (15.36 mV). The split must be agreed with the chip team, and the block's limit set to match.

.. list-table:: The block's own drop with ideal taps
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Source
     - ``VDD`` (mV)
     - ``VSS`` (mV)
     - ``VDD`` at 1.25 times
     - ``VSS`` at 1.25 times
   * - Run r18, sign-off
     - 13.7 (1.15%)
     - 15.7 (1.31%)
     - 17.2 (1.43%)
     - 19.6 (1.63%)
   * - Run r17, sign-off
     - 13.9 (1.16%)
     - 16.5 (1.38%)
     - 17.3 (1.44%)
     - 20.6 (1.72%)
   * - Run r16, sign-off
     - 13.6 (1.13%)
     - 14.4 (1.20%)
     - 17.0 (1.42%)
     - 18.0 (1.50%)
   * - Run r15, sign-off
     - 13.8 (1.15%)
     - 14.9 (1.24%)
     - 17.2 (1.44%)
     - 18.6 (1.55%)
   * - Run r14, sign-off
     - 13.5 (1.13%)
     - 15.8 (1.31%)
     - 16.9 (1.41%)
     - 19.7 (1.64%)
   * - Run r13, sign-off
     - 13.6 (1.13%)
     - 16.5 (1.38%)
     - 17.0 (1.41%)
     - 20.7 (1.72%)
   * - Run r12, sign-off
     - 13.1 (1.09%)
     - 14.8 (1.24%)
     - 16.3 (1.36%)
     - 18.6 (1.55%)
   * - Run r11, sign-off
     - 13.8 (1.15%)
     - 15.6 (1.30%)
     - 17.3 (1.44%)
     - 19.5 (1.63%)

Run r18 meets sign-off's 1.6% on both rails. Its worst ``VDD`` drop of 13.7 mV is at ``hold81959`` at (2,844.9, 498.8) um, in the long leg's right part near where run r12's worst ``VDD`` pin lay, and its worst ``VSS`` drop of 15.7 mV at the ``core_clk`` tree buffer ``clkbuf_3_0_0_core_clk`` at (1,123.9, 616.5) um, in the gap between the bank pairs beside the right column, on the row where the worst ``VSS`` pins of runs r12 to r14 lay (``make ir-maps``). The columns at 1.25 times are taken from these unrounded drops. At 1.25 times the virus power the chip therefore keeps 6.8 mV (0.57%) on ``VDD`` and 4.4 mV (0.37%) on ``VSS``. ``VDD`` meets the example split above (c = 0.4%), but ``VSS`` does not, since the block's 1.31% at the virus power is above the 1.28% that the split allows. On run r18 the chip's own ``VSS`` grid up to the taps may therefore drop at most 4.4 mV at 1.25 times the virus power, where run r16 left 6.0 mV.

The chip's share includes the TopVia2 arrays. The kit's rules fit 6 by 6 cuts in the 12 um square (0.9 um cuts 1.06 um apart, 0.5 um inside TopMetal1), which at the kit's 2.2 ohm per cut is 0.061 ohm. At the notch corner's ``VDD`` tap, the 50.6 mA of run r18 at 1.25 times the virus power drops 3.1 mV in such an array alone, close to half of the chip's 6.8 mV on that rail, so a longer array along the strap is advised there. On ``VSS``, where run r18 leaves the chip 4.4 mV, the same array drops 2.5 mV at the notch corner's 40.9 mA and 2.3 mV at the bottom middle tap's 38.1 mA, so longer arrays are advised at those two taps as well.

Fill
----

Every free site of the rows is filled with the kit's plain fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) at the finishing stage and again after the timing ECO. No decap cells are used, because the kit's decap cells break the Metal1 spacing rule M1.b beside the routed wires, so the block adds no decoupling of its own beyond its cells and SRAMs.

The block's GDS carries its own fill on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 (the floorplan chapter, section Fill). The metal fill is the router's density fill, laid after the timing ECO from the project's rules file, and Activ and GatPoly fill come from an own step that places the largest legal shape first, outside every cell. Every filler shape lies in the block's top cell on datatype 22, at least 3 um inside the L's edge and 3 um clear of every signal pin on Metal1 to Metal5. The nets of the block's slowest paths keep fill 1.5 um away. The GDS also carries the L on prBoundary (189/0), so the kit's density deck takes the L as the block's area. The block draws nothing on TopMetal2 and nothing in the notch. The chip's fill must therefore work as follows:

- Over the L, the chip adds no fill on Activ, GatPoly or Metal1 to TopMetal1. The abstract blocks these layers over the whole L, so a fill step that reads the abstract keeps out of the L by itself. One that reads the block's GDS must be given the L as a keep-out on them.
- TopMetal2 over the L is the chip's, with its grid, the TopVia2 arrays at the taps and its fill. The block has no TopMetal2, so the chip's TopMetal2 fill over the L counts towards TM2.c (25% global). It must keep the kit's fill spacing to the chip's own TopMetal2 and its TopVia2 arrays.
- The notch belongs to the chip, which fills it on every layer. Because the block's fill keeps 3 um inside the edge, the chip's fill and wires can come up to the L's edge at the kit's fill spacings, the widest of which is TopMetal1's 3 um (TM1Fil.b, TM1Fil.c).
- The chip's wires join the signal pins from outside the L. Nothing of the block's fill lies within 3 um of a pin.
- A window of the chip's density check that reaches into the notch sees the block's part at the densities below and the chip's part at the chip's own. The chip's fill of the notch must keep each such window within the kit's limits.

The block meets the kit's density rules over the L by itself (``make density-check`` on run r18, windows of 800 by 800 um at a 400 um step, clipped to the L):

========== ======== ============ ============
Layer      Global   Lowest       Highest
                    window       window
========== ======== ============ ============
Activ      36.50%   31.97%       39.84%
GatPoly    21.94%   16.92%       27.37%
Metal1     45.34%   43.02%       48.89%
Metal2     39.03%   27.01%       53.04%
Metal3     38.69%   29.22%       51.99%
Metal4     43.40%   28.09%       61.14%
Metal5     48.49%   33.85%       62.32%
TopMetal1  59.69%   58.79%       60.00%
========== ======== ============ ============

.. list-table:: Density rules of the kit that the filled chip must meet over the block
   :header-rows: 1
   :widths: 30 40 30

   * - Layers
     - Rules
     - Limits
   * - Activ
     - AFil.g, AFil.g1 (global), AFil.g2, AFil.g3 (800 by 800 um windows)
     - 35 to 55%, and 25 to 65% in a window
   * - GatPoly
     - GFil.g (global)
     - at least 15%
   * - Metal1 to Metal5
     - M1.j, M1.k to M5.j, M5.k (global), M1Fil.h, M1Fil.k to M5Fil.h, M5Fil.k (800 by 800 um windows)
     - 35 to 60%, and 25 to 75% in a window
   * - TopMetal1, TopMetal2
     - TM1.c, TM1.d, TM2.c, TM2.d (global)
     - 25 to 70%

The TopMetal1 grid and its fill cover 59.7% of the L in run r18, within TM1.c and TM1.d.

Test
----

Ten scan chains are stitched by location: chains 0 to 7 on ``core_clk``, chain 8 on ``hclk`` and chain 9 on ``tck``. ``test_mode`` is 1 in shift and capture, and it routes every reset copy that crosses a domain straight from its pin. Memory BIST runs from the TAP. The IDCODE value 0x00000001 is a placeholder that chip integration replaces with the chip's own.

Metal-only changes
------------------

The block holds 96 groups of spare cells, whose instances and nets are named ``spare_`` and which the floorplan chapter describes, so that a logic fix after tape-out can be made in metal alone. Such a change keeps every cell where it is and every base layer (Activ, GatPoly, the implants and Cont), and redraws Metal1 to Metal5 with Via1 to Via4 around the cells it touches, with the block's own fill drawn again on those layers. TopMetal1 and the grid stay as they are. To take a spare gate into use, the wires from its group's tie cell to its inputs are cut, each input is wired to its new net, and its open output is wired to the loads. A spare flop is clocked from the nearest leaf buffer of its domain's tree that drives fewer than eight registers, and its reset is moved from the tie cell to the domain's reset. Such a flop is on no scan chain, because it has no scan input. The outline, the pins and the abstract stay as they are, but the GDS, the netlist, the timing models and the SPEF are delivered again, after the changed layout has passed sign-off.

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

The kit has Liberty views of every SRAM at the slow, typical and fast corners, the fast one at -55 C. Paths through an SRAM are therefore timed at -55 C in the fast corner, which makes their fast-corner figures an estimate for -40 C. Every port meets a register next to its pin (the interface chapter), so no arc of the models passes through an SRAM.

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

Results of ``make views`` on the ECO database of run r18 (``make signoff``). Every corner passes. The worst setup or hold arc is 18.3 ps from flat timing at the slow corner, 12.4 ps at the typical corner and 8.5 ps at the fast corner, all at inputs, and the clock-to-output arcs are within 5.8 ps. The slow corner's 18.3 ps, on the setup of ``ahb_hsize[0]`` against ``hclk``, is over 15 ps but inside the check's bound for that arc, which adds 10.55 ps for the rounding of its flat figures. With every port's buffer beside its pin (floorplan chapter, Port cells) no input drives a long wire to its first cell, as ``twr_valid`` did in run r13.

Each corner leaves out two arcs under path exceptions: from ``core_rst_n`` to the data input of ``u_ahb_slave.u_sync.stage_q[1]``, a register of the AHB slave's reset synchronizer, and from ``trst_n`` to the reset of ``u_mbist.status_req``, the request flop of the BIST status sender. In the same run the ``ports`` check found the LEF's 254 signal pins equal to the netlist's ports, and ``pin_edges`` found 121 pins on the bottom edge, 67 on the left edge and 66 on the notch. ``make views-faults`` plants each case of ``tests/cases/views_faults`` in the views it has read, and every case must make its check fail: a tower pin on the bottom edge, a missing cluster pin, blockage in the notch and on TopMetal2, a tap without its strap, an input without its gate area, a setup arc 50 ps late, the router's model with its load axis unmoved, and the slow model handed over as the fast one. On the views of run r10 all nine fail as they must. They were not planted in the views of run r11.
