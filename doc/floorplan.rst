Floorplan
=========

The block is an L: a 1.6:1 rectangle whose upper-right quarter belongs to the chip's link receiver. The long leg along the bottom holds the claim banks, the growth engines and their memories, where the crossbar traffic is. The short leg on the left holds ingest at the notch's inner corner, next to the tower input, and the cluster tables and record unit along the left edge, next to the cluster output. Every position below is derived by the flow scripts from the outline, and every macro is found by its master name, so the figures follow the netlist.

Outline
-------

The outline is sized for 52% utilization of the core, counting standard cells and macros against the L-shaped core area. Cells are counted as placed, that is with every flop already replaced by its scan twin, so the utilization seen at the floorplan is the target itself. With die width W and height H = W / 1.6, the core is the die less one row (3.78 um) at the top and bottom and ten sites (4.8 um) at the sides, so its area is

   A = (W - 9.6) (H/2 - 7.56) + (W/2 - 9.6) (H/2)

and we take the smallest H that is a whole number of row pairs and gives A at least (cells + macros) / 0.52. Keeping H an even number of rows puts the notch corner, and every core edge, on the row and site grid. W is a whole number of site pairs, so W/2 is on the site grid too.

.. list-table:: Outline from the first synthesis of the RTL
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Plan estimate
     - First synthesis
   * - Standard cells, with scan flops (um2)
     - 1,050,000
     - 2,492,545
   * - Macros (um2)
     - 1,393,601
     - 1,393,601
   * - Core area (um2)
     - 4,700,000
     - 7,504,895
   * - Die (um)
     - 3,170 x 1,980
     - 4,015.68 x 2,509.92
   * - Notch corner (um)
     - (1,585, 990)
     - (2,007.84, 1,254.96)
   * - Utilization at the floorplan
     - 52%
     - 51.8%

First synthesis gave 132,000 cells and 23,166 flops, more than twice the planned cell area, so the outline grew by a quarter in each direction. If a netlist is small enough that the macro rows no longer fit at 52%, the floorplan script grows the outline to the smallest one that holds them and warns, and the floorplan check then fails on utilization. The outline never grows beyond the one frozen with the RTL (3,797.76 by 2,373.84 um, the largest die area that the specification allows), because the chip holds the block to it. A larger netlist raises the utilization instead. The floorplan check allows 50.5% to 53.5%, and the present netlist, with the cluster table's correction ports, fills the frozen outline to 53.9% at the floorplan, so the check fails on utilization. That miss is listed in ``signoff/pending`` under ``floorplan_utilization`` with its figure and cause.

The die is a polygon of six corners, made by ``initialize_floorplan`` with a polygon die and a polygon core. The rows are cut at the notch, so no cell can be placed there, and the DEF carries the true outline for chip integration. We chose this over a rectangle with placement and routing blockages over the notch, which would leave the notch inside the block's abstract and its pins off the block's edge. Note that signoff reads the die and core areas as the bounding boxes of the polygons, so its ``die_area_um2`` and ``core_area_um2`` include the notch and its ``utilisation_pct`` reads about three quarters of ours (39% for 52% at the floorplan). Its check that cells lie inside the die uses the box as well, so the floorplan check below tests the polygon.

Regions and macros
------------------

All macros keep their pins on the bottom edge of their own outline, and no macro is rotated. A macro placed R0 faces its pins down and one placed MX faces them up. Facing pairs are separated by channels of at least 100 um, which hold the logic that reads and writes both macros. Every other macro edge is at least 40 um from the next macro. Spare room beyond these minimums is shared out by weight, two shares to each bank channel and four to the crossbar gap, because those hold the densest logic.

.. list-table:: Regions
   :header-rows: 1
   :widths: 25 40 35

   * - Region
     - Macros
     - Logic
   * - Long leg, left
     - 8 claim banks, two columns of two facing pairs (lower MX, upper R0)
     - bank logic and the crossbar's bank side in the two channels
   * - Long leg, middle
     - none (crossbar gap)
     - crossbar and engines
   * - Long leg, right
     - 4 growth FIFOs as two facing pairs level with the bank pairs, then the 2 adjacency macros as one facing pair
     - engines in the FIFO channels, adjacency service, AHB, TAP and BIST along the bottom
   * - Short leg, lower right
     - noise table, R0, 160 um in from the notch edge
     - ingest, multipliers and seed queue below it, at the notch corner
   * - Short leg, left
     - none
     - cluster tables, dividers and record unit, next to the output pins

The FIFO pairs sit at the same heights as the bank pairs, so each engine channel lines up with a bank channel and claims run straight across on Metal3 and Metal5. The adjacency pair is centred between the two engine channels. Signals cannot cross a macro vertically (Metal5 is horizontal and TopMetal1 carries the grid), so the gaps between columns carry the vertical routes.

.. list-table:: Macro positions of run r09 (lower-left corners, um)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macros
     - x
     - y
     - Orientation
   * - Claim banks 0 to 3
     - 153.60
     - 86.94, 415.80, 635.04, 960.12
     - MX, R0, MX, R0
   * - Claim banks 4 to 7
     - 1,005.12
     - as banks 0 to 3
     - as banks 0 to 3
   * - Growth FIFOs of engines 0 to 3
     - 2,182.56
     - as banks 0 to 3
     - as banks 0 to 3
   * - Adjacency 0 and 1
     - 2,859.84
     - 306.18, 687.96
     - MX, R0
   * - Noise table
     - 949.44
     - 1,288.98
     - R0

With these figures the bank channels are 189 um high, the gap between pairs 84.5 um, the gap between the bank columns 148.7 um, the crossbar gap 474.7 um and the gap between FIFOs and adjacency 257.3 um. Positions are snapped to the site grid in x and the row grid in y.

.. figure:: layout_crossbar.png
   :width: 100%
   :alt: Crossbar strip of the routed layout of run r18

   The crossbar strip in the routed layout of run r18 (release 1.7's RTL) after the timing ECO, drawn by ``make picture PICTURE_RUN=r18`` from x = 1,688.0 to 2,202.6 um and y = 175.8 to 463.9 um. The crossbar gap runs from the right bank column's edge at x = 1,707.95 um to the growth FIFOs at x = 2,182.56 um. The window is centred on the channel between claim banks 4 and 5 on the left and the FIFOs of engines 0 and 1 on the right, so the pins of all four macros face into it. Standard cells are outlined in blue and the signal wires are added at about half strength in the layout viewer's layer colours. Metal5 straps are orange bands and TopMetal1 straps cyan outlines. SRAM signal pins are green squares.

Keep-outs
---------

Rows are cut 12 um around every macro, so no cell is placed against a macro's edge or over its pins' access. Partial placement blockages at 50% density cover the gap between the bank columns, both mouths of each bank channel towards the crossbar and the FIFOs, the left mouths of the bank channels, 30 um at each end of the bank channels and the pair gap beside the column gap, and the mouth of the adjacency channel on the engines' side. These carry the routes that turn into and out of the channels, and the placer would otherwise fill them. Global placement holds them to their density, but legalization treats every placement blockage as closed and moves all their cells out, so they are empty after placement. In run r16, 3,729 cells stood in them after global placement (2,203 in the gap between the bank columns) and none after legalization. The channels therefore carry more routing room than planned, and the cells moved out of them sit farther from their neighbours. This has not been changed.

The gap between the bank pairs is held to 35% over its first 90 um on both sides of the column gap. Its end beside the right column carries the right column's steal and response buses towards the drain, which the placer puts in the column gap, and it was the tightest place of every global route (140% at (1037, 576) um with straps every four rows). Holding more of the gap, or the bank channels too, to 35%, widening the gap at the channels' expense, or widening the column gap at the crossbar's expense all moved the overflow to the channels' ends and made it larger (run record r08).

The channel between the noise table and the notch edge is 160 um wide rather than the 100 um of other facing gaps. The routes between the tower pins and ingest run down it, and at 100 um it overflowed on the vertical layers by about 600 tracks between y = 1200 and 1400 um.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - Edge
     - Layer and order
   * - ``twr_valid``, ``twr_sop``, ``twr_data[63:32]``
     - notch, vertical inner edge, from 10 um above the corner upwards
     - Metal3
   * - ``twr_data[31:0]``
     - notch, horizontal inner edge, from 10 um right of the corner
     - Metal2
   * - ``clu_*``
     - left edge, centred on the short leg
     - Metal3
   * - ``jtag_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - bottom, left of the middle
     - Metal2
   * - clocks and resets
     - bottom, at the middle
     - Metal2
   * - ``ahb_*``
     - bottom, under the bus controller at seven eighths of the width
     - Metal2

Pins are 1.2 um long, touch the die edge and sit on every fifth track (2.4 um apart on Metal2, 2.1 um on Metal3). Signals route on Metal2 to Metal5 and Metal1 is used only inside cells.

.. figure:: layout_notch.png
   :width: 100%
   :alt: Notch corner of the routed layout of run r18

   The notch's inner corner in the routed layout of run r18 after the timing ECO, drawn by ``make picture`` in the same way as the crossbar strip, from x = 1,648.9 to 1,998.9 um and y = 1,076.9 to 1,311.9 um. The tower pins run up the vertical notch edge (white, Metal3) and along the horizontal one (magenta, Metal2), each with a tick out of the die. The lower right corner of the noise table, with its pins, is at the top left and the upper right corner of claim bank 7 at the bottom left.

Port cells
----------

Every port has exactly one cell on its net: the buffer behind an input or ahead of an output. The place stage puts that buffer (``sg13g2_buf_4``) on the first free site next to its pin, right after the port buffers are made: the legal site with the least distance from the pin to the cell's centre, clear of fixed cells, placement blockages and the buffers already placed. It is fixed there before the first legalization, which places the other cells around it, and stays to the end. The cell and the port's net are marked dont_touch, so that no repair resizes the cell, replaces it or hangs another load on the port, and the ECO stage moves only new and resized cells. Before this, repair had replaced some port buffers by its own cells deep inside the block. ``twr_valid`` then drove 821 um of wire to its first cell, and the chip would have seen 178 to 226 fF on the port where the hand-off timing model assumes one pin (run r13). The clock ports get a ``sg13g2_buf_16`` at the pin after the tree is built, which drives the wire to the tree's root buffer, so every sink sees the same added delay and the chip's clock driver sees one cell.

A buffer is 3.84 um wide and the pins are 2.1 to 2.4 um apart, so the buffers of a dense pin group stand in two or three ranks. Half of them are within 9.6 um of their pin, and the farthest is 13.8 um (run r18). At the notch's vertical edge the rows beside the lowest pins lie under the notch corner's placement blockage, so those buffers take the first rows above it. ``make port-table`` lists every port with its cell, distance, routed wire and its load (inputs) or transition (outputs) at the three corners, and fails where a port has another cell than its one buffer, or the buffer is not fixed, not dont_touch, more than 35 um from its pin or on more than 40 um of wire. The clock tree roots stand 496 to 884 um from their pins in run r18, at the middle of their sinks. ``make port-table-faults`` moves ``twr_valid``'s buffer 300 um away and cuts the table short, and both must fail.

.. list-table:: Port buffers of run r18 by edge, clock ports aside (``make port-table``)
   :header-rows: 1
   :widths: 30 15 20 20

   * - Edge
     - Ports
     - Median distance (um)
     - Largest (um)
   * - bottom
     - 117
     - 8.7
     - 13.0
   * - left
     - 67
     - 10.4
     - 13.8
   * - notch, horizontal edge
     - 32
     - 7.1
     - 10.1
   * - notch, vertical edge
     - 34
     - 10.3
     - 13.6

``ahb_htrans[0]`` has no cell because the logic does not read it (interface chapter), and the check is told so by name.

Power grid
----------

The grid is built in one pass of pdngen: Metal1 rails, Metal5 straps across, TopMetal1 straps up
and down, and a grid over each SRAM. TopMetal1 straps are 12 um wide at a 40 um pitch (one VDD
and one VSS strap per pitch, 60% of the layer against its density limit of 70%), and every rail
is tied straight up to them by a via stack four cuts across. A stack as wide as the strap took
the Metal2 and Metal4 tracks beneath it, and global routing overflowed by 55,600 tracks (run r06).

TopMetal1 carries the current along the block, and Metal5 carries it across, between the
TopMetal1 straps. Each Metal5 strap is 1.4 um wide and lies midway between two rails, so that it
blocks neither rail's stack and keeps clear of the stacks' Metal5 landings (1.8 um already cut
rails off). A VSS strap and a VDD strap four rows apart repeat every eight rows (30.24 um), so
each net gets one strap every eight rows, and with their spacing the pair takes about an eighth
of the Metal5 tracks. The straps run through the crossbar strip too: the
routed layout of run r07 used at most 68 of about 143 Metal5 tracks in any 60 um of its height.

The grid of runs r05 to r07 put its Metal5 straps over rails of their own net in a second pass,
and pdngen left them without vias wherever the rails' stacks stood and then trimmed them, so only
the straps over the SRAMs were built. With no Metal5 across the block, the rails and their
stacks carried the current sideways, and widening the straps could not lower the drop. The
breakdown and the grid trials that chose the present grid are in run record g08. On run r07's
cells, the estimated drop went from 20.75 and 25.75 mV (VDD and VSS) to 12.6 and 14.4 mV with
straps every eight rows, and to 10.0 and 11.5 mV with straps every four rows. The denser grid
overflowed global routing on Metal3 (5,864 tracks), where the router moved the horizontal wires
that had lost Metal5, so it was not kept.

Two windows are left without core Metal5 straps, because global routing overflowed there with
them. One is the mouth of the adjacency channel, from 120 um left of the tables to 140 um into
the channel, where the engines' wires turn into both tables. The other is the first 250 um of
the gap between the bank pairs beside the right column, which carries the right column's steal
and response buses towards the drain in the column gap. The rows in both windows run on past
them and reach TopMetal1 outside. Leaving the whole adjacency channel without straps raised the
estimate to 22.5 mV, so only the mouth is kept clear.

Each SRAM's supply pins run upright on Metal4 (VDD! in the lower third, VDDARRAY! above it,
mirrored for MX). Metal5 straps 2 um wide at a 30 um pitch cross the whole macro, so both pin
groups get straps of each net, and join TopMetal1 above. At a 15 um pitch they took Metal5 over
the banks from the wires that cross the columns, for 0.2 mV less estimated drop. VDDARRAY! is
joined to VDD. TopMetal2 is left to the chip.

The chip feeds each rail at five points: the bottom-left, bottom-right and top-left corners, the notch's inner corner and the middle of the bottom edge. The floorplan script moves each point onto the nearest TopMetal1 strap of the net (at most one strap pitch away) and writes them to ``build/floorplan/power_sources.toml``, a ``[power]`` table with ``sources.VDD`` and ``sources.VSS`` that the sign-off configuration reads, with a copy as a table in ``power_sources.tsv``.

.. list-table:: Feed points of run r09 (TopMetal1, um)
   :header-rows: 1
   :widths: 30 35 35

   * - Place
     - VDD
     - VSS
   * - Bottom left
     - (34.80, 4.56)
     - (14.80, 4.15)
   * - Bottom right
     - (3,754.80, 4.56)
     - (3,774.80, 4.15)
   * - Top left
     - (34.80, 2,369.28)
     - (14.80, 2,369.69)
   * - Notch corner
     - (1,874.80, 1,183.14)
     - (1,894.80, 1,183.14)
   * - Bottom middle
     - (1,914.80, 4.56)
     - (1,894.80, 4.15)

Both middle VSS points fall on the same strap, because the notch corner and the middle of the bottom edge share x = W/2 less the core margin. The strap is fed from both ends, and the Metal5 straps that now cross it carry the current sideways, so they were not moved apart.

IHP needs no tap cells, so none are placed.

Scan
----

The floorplan script replaces every flop by its scan twin (``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1``, and the same for the other drive strengths and for ``sg13g2_dfrbp``) before the grid is built, and ties each scan enable to ``scan_en``. After a first global placement the chains are stitched by location. Each flop's clock is traced back through buffers, inverters and clock gates to its port, and the flops of one clock are ordered along a snake through bands 20 um high and cut into chains of equal length.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Clock
     - Flops per chain (first synthesis)
     - Ports
   * - 0 to 7
     - ``core_clk``
     - 2,857 or 2,858
     - ``scan_in[0..7]``, ``scan_out[0..7]``
   * - 8
     - ``hclk``
     - 210
     - ``scan_in[8]``, ``scan_out[8]``
   * - 9
     - ``tck``
     - 93
     - ``scan_in[9]``, ``scan_out[9]``

Flops on the falling edge lead their chain, so that no bit is lost in shift. A chain never ends on the first stage of a synchronizer (a flop whose data comes from another clock), because its output would reach a port. The scan outputs, tied low in the RTL, are rewired to the last flop of each chain and the tie buffers are removed. Placement puts a buffer on ``scan_en`` and repair grows it into a tree of fanout 8 at most. The chain order is written to ``build/place/scan_chains.tsv``, one flop a line with its chain, position, clock, edge and ports, for the shift simulation.

Placement
---------

After stitching, global placement runs again, timing-driven and routability-driven at the real clock, followed by port buffers, electrical repair and detailed placement. Timing is reported at the slow corner in functional mode with the constraints' 5% derates and 0.25 ns setup uncertainty. The first synthesis placed with a worst setup slack of -5.38 ns (total -1,291 ns) and a worst hold slack of -0.48 ns, before any timing repair. An earlier run with the noise table further from the notch gave -4.72 ns, so placement alone moves the figure by more than half a nanosecond. The worst paths end in the seed queue's insertion network, which is deep in logic and whose nets of 0.1 to 0.3 pF are left to timing repair. Several SRAM read-data nets also carry 0.2 pF, so their first registers are placed far from the macros.


Tie cells are made after the timing-driven placement, one beside each constant pin, and repair then joins those that stand close up to the fanout limit. The constant nets are kept from that placement's own buffering. Made before it, as in run r12, the 23,000 ties moved growth engine 2's logic into the corner of the L below the noise channel, and global routing overflowed there (Global routing below).

Units against the regions
-------------------------

``make unit-map`` gives every placed cell its unit and sets each unit against the region that the table above gives it. Registers keep their unit's name through synthesis. Every other cell takes the unit of the registers nearest to it over signal nets, leaving out clock, reset, scan enable, test mode and tie nets and nets of more than 32 pins. The regions are cut from the outline and the macros' places, so the map follows the floorplan.

.. list-table:: Units of run r14 (ECO stage), by ``make unit-map``
   :header-rows: 1
   :widths: 16 9 14 25 25 11

   * - Unit
     - Cells
     - Centre (um)
     - Box of 90% of cells (um)
     - Planned region
     - Inside
   * - engine 0
     - 7,986
     - 2332, 850
     - 1821-2820, 259-1295
     - crossbar gap and lower FIFO channel
     - 44%
   * - engine 1
     - 7,879
     - 2088, 1160
     - 1188-3097, 391-1567
     - crossbar gap and lower FIFO channel
     - 18%
   * - engine 2
     - 7,784
     - 2206, 1044
     - 1244-3388, 792-1223
     - crossbar gap and upper FIFO channel
     - 19%
   * - engine 3
     - 8,025
     - 1811, 886
     - 730-2976, 618-1144
     - crossbar gap and upper FIFO channel
     - 17%
   * - claim banks 0 to 7
     - 1,813 to 2,054 each
     - in or beside their columns
     - up to 351-2454, 25-864 (bank 0)
     - their own bank channel
     - 30 to 85%
   * - ingest
     - 8,397
     - 2057, 669
     - 1606-2476, 251-1722
     - notch corner
     - 5%
   * - seed queue
     - 10,019
     - 1697, 1975
     - 1507-1850, 1684-2217
     - notch corner
     - 0%
   * - cluster tables
     - 28,759
     - 741, 1698
     - 192-1469, 1181-2228
     - short leg, left
     - 67%
   * - record unit
     - 5,656
     - 194, 1381
     - 21-933, 1079-2028
     - short leg, left
     - 71%
   * - adjacency
     - 1,503
     - 3129, 554
     - 2821-3546, 285-671
     - long leg, right
     - 99%
   * - control
     - 3,281
     - 2869, 349
     - 1848-3388, 28-875
     - long leg, right
     - 92%

The placer keeps the banks, tables, record unit, adjacency service and control near their plan, and puts the engines where their results go. Each engine's sums datapath (the weighting products and adders from its answer registers to its running sums) sits between the answer registers, which stand beside the banks' response registers, and the cluster table's send queue of that engine at the foot of the short leg. Engine 3's queue is the westmost of the four, so 1,376 of engine 3's cells fill the east end of the left column's upper bank channel, and engines 1 and 2 sit up beside the seed queue and in the notch corner. Ingest sits in the crossbar gap rather than below the noise table, and the seed queue above it. Holding the engines' registers, or the send queues, to a placement region made placement and global routing far worse (record r14), so the plan's table stays the intent and the map shows the result.

.. figure:: unit_map.png
   :width: 100%

   Every standard cell of run r14's ECO stage in its unit's colour, with each unit's 90% box and centre, drawn by ``make unit-map`` (``scripts/unit_map.py``). The banks' logic is drawn in one colour.

Global routing
--------------

``make overflow-map`` maps each overflowed gcell edge of the global route with its layer, the nets across it by kind and the cells beside it. Run r12 ended 158 tracks over the adjusted capacity, two thirds of it on Metal2 and Metal4 in the corner of the L below the noise channel's mouth. That corner is now held to 40% density, and the ties are made after the timed placement. Run r13 ended 84 tracks over on 64 edges and the release layout (run r14) 39 tracks on 31 edges by the router's count, in the same two places: the east end of the left column's upper bank channel, where growth engine 3's sums datapath fills the gcells to 84% (Units against the regions above), and the gap between the bank pairs, where the drain's buses cross. The congestion report, which counts every edge over its adjusted capacity, gives 317 tracks on 233 edges for run r14. Detailed routing clears them. The attempts are listed in records r13 and r14.

.. figure:: congestion_r13.png
   :width: 100%

   Overflowed edges of run r13's global route (red, numbered by hot spot) over the cell density, drawn by ``make overflow-map`` (``flow/scripts/overflow_map.py``).

.. figure:: congestion_r14.png
   :width: 100%

   The same for the release layout, run r14.

Clock tree
----------

The tree of ``core_clk`` is built with a skew bound of 0.23 ns and then evened out (tools/README.rst). A ``sg13g2_buf_16`` at the pin drives the wire to the root buffer (Port cells above). At its third level the tree splits into a west half, which serves the bank columns and the upper arm, and an east half for the growth engines and the right of the long leg. ``make clock-branches`` groups every sink by the clock gate that it hangs behind. On run r14 the registers arrive between 2.203 and 2.728 ns at the slow corner (mean 2.409 ns, spread 0.525 ns, against 0.391 ns in run r13 and 0.291 ns in release 1.0). The mean is 0.2 ns later than in run r13 because of the wire from the pin to the root. The two ends are:

- The late end is ungated registers on the west half's root branches: the drain's correction registers in the right column's pair gap (about 2.69 ns), claim bank 3's read registers and the cluster table's correction registers at the foot of the upper arm (up to 2.728 ns). The west half's ungated registers span 2.242 to 2.728 ns, and the east half's 2.251 to 2.620 ns.
- The early end is growth engine 2's FIFO front registers behind one inferred gate near (2650, 840) um, at 2.203 ns.

The tree's settings are those of release 1.3, and the wider spread comes with the placement that the fixed port buffers gave. It was not taken apart further. The setup path that binds (claim bank 3's steal count to the drain's ``correction[58]``) has 0.40 ns of skew against it. Cloning the record gates by register cluster was tried and widened the routed spread to 0.43 and 0.46 ns on release 1.3's placement (record r14), and moving each gate to the middle of its registers was measured in the clock stage at 1,700 more buffers and 0.2 ns more insertion delay, so neither is used.

The port registers sit on the root tree, near the mean. At the slow corner the tower input registers arrive 0.155 ns before to 0.026 ns after the register that the port budgets count from, and the cluster output registers 0.102 ns before to the same time as it. The reference is chosen when the constraints are read after the parasitics, as sign-off chooses it. An early capture clock gives the tower inputs hold margin (+0.139 ns at the fast corner), and their setup has over 3 ns to spare, so no branch of their own was needed. Every register clock pin is below 108 ps at the typical corner.

Fill
----

The block fills its own Activ, GatPoly, Metal1 to Metal5 and TopMetal1. TopMetal2 is the chip's and gets no fill from the block. ``make fill`` runs in three steps on the ECO stage. The router's density fill (``flow/density_fill.tcl``) loads the ECO database, sets the keep-outs below as fill obstructions, fills Metal1 to Metal5 and TopMetal1 by the rules of ``flow/fill_rules.json`` and writes the fill shapes into the DEF's ``FILLS`` section, with a count per layer. ``flow/fill.py`` then reads that DEF with KLayout through the platform's layer map, which puts every fill shape on datatype 22, and holds the count per layer against the router's. It fills Activ and GatPoly itself, puts every fill shape flat into the top cell of the ECO stage's GDS and draws the L on the kit's boundary layer prBoundary (189/0), so that the kit's density deck takes the L as the chip's area. Last, ``check_density.py`` judges the result. The filled GDS is ``build/fill/nidd_topo.gds``.

.. list-table:: Keep-outs of the block's fill
   :header-rows: 1
   :widths: 30 25 45

   * - Keep-out
     - Layers
     - Reason
   * - 3 um inside the L's edge, the notch with 3 um around it
     - all filled layers
     - The chip can fill the notch and route along the edge at its own spacings, the widest of which is TopMetal1's 3 um
   * - Every cell outline, row fillers and SRAMs included
     - Activ, GatPoly
     - Sign-off's decks take extra shapes in the top cell, but no device layer over a cell
   * - Each SRAM's outline and 2 um around it
     - Activ, GatPoly, Metal1 to Metal4
     - The SRAM layout reaches Metal4, and its bit lines get no fill beside them
   * - 3 um around each of the 254 signal pin shapes
     - Metal1 to Metal5
     - The chip's wires join the pins there
   * - 1.5 um around every wire of a net on a path with less than 0.35 ns of setup slack, and 0.5 um on the layers above and below
     - Metal1 to Metal5, TopMetal1
     - Fill beside these wires would take the setup margin (Timing with the fill, below)

Metal fill
~~~~~~~~~~

The router's fill takes, for each layer, a list of shapes and two spacings, and works down the list. For each shape it finds the free area that can hold the shape (the layer's wires, special wires, vias, cell pins and obstructions of the abstracts, grown by the spacing to drawn metal, are taken out), tiles that area at the shape's size plus the fill spacing and keeps whole shapes only. The next, smaller shape then fills what is left. The longer side of each shape is turned along the layer's preferred direction, so that a long shape fits the channel between two wires.

The rules file follows the layout rules (sections Metal(n):filler and TopMetal1:filler): 1 to 5 um wide on Metal1 to Metal5, 0.42 um between fill shapes and 0.42 um to drawn metal, and 5 to 10 um wide on TopMetal1 with 3 um to fill and to drawn TopMetal1. The kit's deck takes the larger side of a filler's box as its width, so no shape is longer than 5 um. Each list starts with the 5 um square, and then takes 5 um long shapes whose width fits a channel of n free tracks. A channel between two wires 0.2 um wide with n free tracks between them at pitch p is (n + 1) p - 0.2 um wide, and 0.84 um less after the spacing on both sides, so the widths are (n + 1) p - 1.04 um: 1.06, 1.48, 1.90 um and up in steps of 0.42 um on Metal1, Metal3 and Metal5, and 1.36, 1.84, 2.32 um and up in steps of 0.48 um on Metal2 and Metal4. The list ends with 5 by 1, 3 by 1, 2 by 1 and 1 by 1 um for channel ends. TopMetal1 takes 10 by 10, 10 by 5 and 5 by 5 um.

The router leaves fill out of fill obstructions, so the check that follows the fill in ``density_fill.tcl``, which removes any fill shape in a keep-out or outside the fill area, removed none. The abstracts of the standard cells have no obstruction on Metal1, only their pins, so Metal1 fill could reach the cells' own Metal1. ``check_density.py`` measures every filler against the flattened GDS, cells and SRAMs included, and found no Metal1 filler closer than 0.42 um to drawn Metal1. The Metal1 filler lies in the rows over fill cells, between the supply rails, and in the SRAM halos.

.. figure:: fill_window.png
   :width: 100%
   :alt: Metal2 and Metal3 wires and their fill in a 40 by 25 um window of run r12

   A window of 40 by 25 um of the filled GDS of run r12, from (400, 1800) to (440, 1825) um in the short leg, drawn by ``make fill-window``. Metal2 wires (blue, vertical) and Metal3 wires (red, horizontal) are solid, and the fill of each layer is hatched in a lighter shade of its colour. The fill shapes take the room that the wires leave.

Activ and GatPoly fill
~~~~~~~~~~~~~~~~~~~~~~

The router's fill works only on the layers of its technology LEF, which has no device layers. A rules file with Activ stops it with ``[ERROR FIN-0002] Layer Activ not found.`` So ``flow/fill.py`` fills Activ and GatPoly with KLayout. Their free area is the L less the edge margin, every cell outline and the SRAM keep-outs, less the layout rules' distances (section Activ:filler: 0.42 um to Activ, 1.1 um to Cont and GatPoly, 1 um to NWell, nBuLay and TRANS, 1.5 um to PWell:block, and section GatPoly:filler: 1.1 um to Activ, GatPoly, Cont, pSD, nSD:block, SalBlock, NWell, nBuLay and TRANS). The kit's filler allows Activ fill inside an NWell 1 um from its edge, but no NWell lies outside the cells, so we keep all device fill out of NWell. Each free area is filled with the largest shape first (5 by 5 um, then 5 um long shapes 4 down to 1 um wide, then smaller squares), each size in what the larger ones left and with the filler spacing around it (0.42 um for Activ, 0.8 um for GatPoly). KLayout aligns the pattern to each free polygon. Two free polygons a sliver apart are filled apart, so shapes closer than the spacing across such a sliver are dropped afterwards (about 2,800 small Activ shapes, 1,100 um2). GatPoly fill keeps 1.1 um from the Activ fill as from drawn Activ, so no GatPoly filler crosses an Activ filler and the end-cap rule GFil.j never applies.

We chose our own step over the kit's filler because it places far more. On the r10 ECO layout 513,000 um2 of the L lie outside the cells and SRAM keep-outs. The kit's filler draws 3.4 um Activ squares at a 5 um pitch and put 80,000 um2 of Activ fill there (run r10), and our step puts 197,000 um2, which takes Activ from 34.25% to 35.98% of the L. The kit's filler also took 9.2 minutes for its six tiles in run r10, and our step takes about 26 seconds for both layers.

Density check
~~~~~~~~~~~~~

``flow/scripts/check_density.py`` measures each layer as the kit's density deck adds it up (drawn, filler and mask shapes less slits), over the L and in the kit's 800 um windows at a 400 um step, with the extra column and row of windows that end on the box's far edges. Each window is clipped to the L, so a window that lies wholly in the notch is not judged, and one that overlaps it is judged on its part inside the L. The density limits are read from the kit's rule values at run time. Any shape outside the L fails the check, and so does a layout without the die outline or without exactly the L on prBoundary.

It also checks every filler against each fill rule for which the layout rules give a value, whether or not the kit's main deck checks it: least and largest width (the largest by the shape's box, as the deck does), space between fillers, and space to the drawn layers listed above, with touching or overlapping counted as a fault, and for Activ and GatPoly fill, no filler over a cell and GFil.j. These values are typed in from the layout rules, because the kit's rule values file gives other figures for three of them (MFil_a1 2.0 um, MFil_b 0.6 um, AFil_b 1.0 um) that no deck reads, while the kit's full deck checks the document's 1.0 um and 0.42 um. The checks against drawn layers run on 200 um tiles on ``FILL_JOBS`` threads, against the flattened layout.

``make fill`` prints the table, ``make density-check`` fails on any fault, and ``make density-faults`` plants each case of ``tests/cases/density_faults`` (Activ and Metal2 filler over a whole window, a TopMetal1 sheet over a quarter of the box, one filler in the notch, the outline left out, the prBoundary left out, a Metal2 filler 0.8 um wide, two Metal3 fillers 0.3 um apart). Each case must fail its rule, and that rule must hold on the layout as it is. On the filled r10 layout all eight fail as they must (7.6 minutes at eight threads).

Results
~~~~~~~

.. list-table:: Density over the L of the r10 ECO layout: before fill, with the kit's filler (run r10) and with the fill above (37 windows a layer)
   :header-rows: 1
   :widths: 13 11 17 17 17 25

   * - Layer
     - Before fill
     - Kit's filler, global (windows below 25%)
     - This fill, global
     - This fill, windows
     - Limits (global, window)
   * - Activ
     - 33.1%
     - 34.25% (none)
     - 35.98%
     - 31.3 to 40.2%
     - 35 to 55%, 25 to 65%
   * - GatPoly
     - 21.6%
     - 22.4%
     - 22.71%
     - 16.8 to 28.7%
     - 15% or more
   * - Metal1
     - 27.2%
     - 28.5% (3)
     - 46.08%
     - 43.1 to 50.4%
     - 35 to 60%, 25 to 75%
   * - Metal2
     - 14.1%
     - 21.5% (26)
     - 41.73%
     - 29.3 to 57.7%
     - 35 to 60%, 25 to 75%
   * - Metal3
     - 18.7%
     - 24.1% (20)
     - 41.48%
     - 32.1 to 57.0%
     - 35 to 60%, 25 to 75%
   * - Metal4
     - 16.9%
     - 23.3% (21)
     - 46.12%
     - 32.9 to 62.9%
     - 35 to 60%, 25 to 75%
   * - Metal5
     - 18.2%
     - 23.8% (26)
     - 50.40%
     - 36.4 to 63.6%
     - 35 to 60%, 25 to 75%
   * - TopMetal1
     - 59.4%
     - 59.4%
     - 59.69%
     - 58.8 to 60.0%
     - 25 to 70%

The fill was developed on the ECO layout of release 1.1 (run r10), and the table above and the rest of this section give the figures of that layout unless they name run r11. On it every layer the block draws is within the kit's global and window limits over the L, and ``check_density.py`` passes with no fault, fill rules included. The fill has 816,611 metal shapes (147,107 on Metal1, 198,960 on Metal2, 144,419 on Metal3, 159,828 on Metal4, 166,115 on Metal5 and 182 on TopMetal1), 20,804 on Activ and 6,968 on GatPoly. ``make fill`` took 4.8 minutes at eight threads: a few seconds for the router's session, 49 seconds for ``fill.py`` and the rest for the density table and the fill rules. The lowest windows are now Metal2 at 29.3% in the window at (1600, 1200) um and Metal3 to Metal5 at 32 to 36% in the short leg.

The kit's main DRC deck (``run_drc.py`` with ``--disable_extra_rules``, density off, 48 minutes at six processes) found no marker of any fill rule on the filled r10 layout, nor of any spacing or width rule. Its only markers are 3,072 of ``metal1_pin_Offgrid``, on the Metal1 pin shapes of the 256x64 SRAM (1,024 in the macro's own cell and 2,048 where its instances are flattened in the top cell, such as at (3597.889, 722.16) um). They come from the kit's SRAM layout: the same 3,072 markers are on the ECO stage's GDS without fill (the offgrid table alone, 11 minutes).

The kit's density deck (``run_drc.py`` in its density mode, 21 minutes at two threads) reads the L from prBoundary as the chip's area (6,761,456 um2), and its global figures agree with ``check_density.py`` within 0.01 points on every layer. It marks TM2.c, TopMetal2 at 0% of the L, which is the chip's layer, and 34 windows (AFil.g2 7, M1Fil.h to M5Fil.h 6, 6, 6, 5 and 4). Every marked window reaches into the notch, and the deck's own ratio for each, taken over the window's part inside the L, is 29.3 to 50.4%, above the 25% minimum, with a gap of zero in its report. No window that lies wholly in the L is marked. These markers stay with the chip, which fills the notch.

Release 1.2 (run r12, and its first layout, run r11) is filled by the same steps. Its ECO layout comes out within every limit as well, and ``check_density.py`` passes with no fault, both in ``make fill`` and in the run's ``make density-check``:

.. list-table:: Density over the L of run r12 (release 1.2) with the fill above (37 windows a layer)
   :header-rows: 1
   :widths: 16 14 20 20 14 16

   * - Layer
     - Global
     - Lowest window
     - Highest window
     - Fill shapes
     - Fill area (um2)
   * - Activ
     - 36.08%
     - 32.91%
     - 39.94%
     - 21,819
     - 204,468
   * - GatPoly
     - 22.61%
     - 16.98%
     - 25.94%
     - 6,517
     - 67,941
   * - Metal1
     - 45.86%
     - 43.54%
     - 47.92%
     - 148,302
     - 1,262,609
   * - Metal2
     - 40.75%
     - 30.07%
     - 49.57%
     - 200,791
     - 1,792,940
   * - Metal3
     - 39.86%
     - 32.76%
     - 49.93%
     - 138,500
     - 1,402,567
   * - Metal4
     - 43.98%
     - 28.73%
     - 55.40%
     - 157,622
     - 1,804,586
   * - Metal5
     - 49.41%
     - 37.01%
     - 62.07%
     - 155,972
     - 2,060,903
   * - TopMetal1
     - 59.69%
     - 58.80%
     - 60.00%
     - 182
     - 18,200

The lowest window of run r12 is Metal4 at 28.7% in the window at (0, 1200) um in the short leg, then Metal2 at 30.1% in the window at (1600, 1200) um; run r11's lowest were Metal2 there at 30.3% and Metal3 and Metal4 at 32.1 and 32.7% in the short leg. Sign-off's density deck on run r12's filled GDS marks TM2.c and 38 windows (AFil.g2 7, M1Fil.h to M5Fil.h 6, 7, 7, 6 and 5), every one reaching into the notch, and its own marker text gives each one's coverage over the part inside the L at 30.1% or more (record r12).

Why the kit's filler fell short
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measured the free area of each metal layer on the r10 ECO layout: the L less the edge margin and keep-outs, less the drawn metal grown by 0.42 um, sorted by the widest shape it can hold (an opening by half the width). Most of the free area is wide, so the gaps between routed wires are not what limited the kit's filler. Its batch pattern (3.5 um squares and then 1 um squares, 1.5 um apart on Metal1 and Metal2 and 2 um apart on Metal3 to Metal5, on one grid for the whole die) covers at most half of even a wide area, and its spacing cannot be changed in batch mode. In run r10 it filled 12 to 17% of the area that could hold a 1 um shape on Metal2 to Metal5.

.. list-table:: Free area by width and fill placed, r10 ECO layout, thousands of um2 over the L (6,761 thousand um2)
   :header-rows: 1
   :widths: 12 10 10 10 10 10 10 12 12

   * - Layer
     - Below 1 um
     - 1 to 1.5 um
     - 1.5 to 2 um
     - 2 to 3 um
     - 3 to 5 um
     - 5 um and more
     - Kit's filler (r10)
     - This fill
   * - Metal1
     - 13
     - 14
     - 15
     - 1,638
     - 0
     - 275
     - 88
     - 1,276
   * - Metal2
     - 304
     - 198
     - 195
     - 365
     - 551
     - 1,709
     - 501
     - 1,874
   * - Metal3
     - 243
     - 282
     - 131
     - 222
     - 321
     - 1,464
     - 366
     - 1,543
   * - Metal4
     - 183
     - 227
     - 120
     - 218
     - 422
     - 1,978
     - 428
     - 1,982
   * - Metal5
     - 273
     - 269
     - 175
     - 242
     - 466
     - 2,078
     - 373
     - 2,177

Metal1's free area is almost all 2 to 3 um wide: it is the space between the supply rails over fill cells (3.34 um less the spacing on both sides), where the router's 5 by 2.32 um shapes fit. In the worst window of the kit's fill, Metal2 at (0, 1200) um, 329,000 um2 of the window's 640,000 um2 are free and 280,000 um2 can hold a 1 um shape. The kit's filler put 14,000 um2 there and the router's fill 142,000 um2. What stays empty is mostly the area below 1 um and the remnants around the shapes. The SRAM outlines with their 2 um keep-out (1.44 million um2, on Metal1 to Metal4) and the edge-pin keep-outs are not counted as free.

Timing with the fill
~~~~~~~~~~~~~~~~~~~~

The fill is in the GDS alone, and sign-off extracts its parasitics from the DEF, so its timing does not see the fill. Fill put into the database as fill shapes (a DEF ``FILLS`` section) would not change that: OpenROAD's ``extract_parasitics`` wrote the same SPEF, apart from its date, with and without the 428,054 fillers of the kit's filler, whether they were created in the session or read from a DEF. To bound the effect, ``make fill-coupling`` puts the metal fill on ``VSS`` as special wires in a scratch session of the ECO database, which is the worst case for floating fill, and extracts and times it as the ECO stage does (pattern rules, slow corner at 1.12 times and fast at 0.88 times their capacitance, mode func).

The dense fill at 0.42 um from every wire took 194 ps from the worst path when grounded, which is more than the 0.12 ns that the timing ECO keeps for fill. The worst path is again the one from claim bank 0's steal queue to the drain's correction register across the crossbar strip. A wider spacing to drawn metal everywhere does not pay: with 1 um on Metal2 to Metal5 the worst slack with grounded fill was +0.021 ns, but Metal2 fell to 34.2% of the L and 11 windows of Metal2 to Metal4 fell below 25%. So ``density_fill.tcl`` keeps fill away only from the late nets. Every net on a path with less than 0.35 ns of setup slack in the ECO stage's timing (265 nets, 2,871 wire shapes on the r10 layout) gets a fill obstruction 1.5 um around each of its wires on the wire's own layer and 0.5 um around it on the layers above and below. This costs at most 0.14 point of density on a layer (Metal4).

.. list-table:: Grounded fill against none, ``make fill-coupling`` on the r10 ECO layout, the ECO stage's own timing
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Without fill
     - Kit's filler on ``VSS`` (run r10)
     - Dense fill on ``VSS``
     - Dense fill, late nets kept clear, on ``VSS``
   * - Total net capacitance, nominal
     - 1,659.49 pF
     - 1,671.82 pF (+0.74%)
     - 1,782.86 pF (+7.4%)
     - 1,782.25 pF (+7.4%)
   * - Setup, slow corner, worst slack
     - +0.153 ns
     - +0.115 ns
     - -0.041 ns (1 endpoint)
     - +0.100 ns
   * - Hold, slow and fast corners, worst slack
     - +0.267 ns, +0.076 ns
     - +0.261 ns, +0.078 ns
     - +0.250 ns, +0.094 ns
     - +0.251 ns, +0.094 ns

With the late nets kept clear, grounded fill takes 53 ps from the worst path, again the one from claim bank 0 to the drain. Sign-off reads the layout without fill, so its setup slack must keep at least that much. Floating fill couples less than grounded fill, but how much less is not measured. The fill adds 7.4% to the total net capacitance, ten times as much as the kit's filler did, so every later timing change must be judged with ``make fill-coupling`` after ``make fill``, not by sign-off alone.

On release 1.2's first ECO layout (run r11) the keep-out around late nets covered 246 nets and 2,650 wire shapes. There grounded fill gave the worst path 40 ps more slack rather than less:

.. list-table:: Grounded fill against none, ``make fill-coupling`` on the ECO layout of run r11, the ECO stage's own timing
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Without fill
     - Fill of run r11 on ``VSS``
   * - Setup, slow corner, worst slack
     - +0.109 ns
     - +0.149 ns
   * - Data path of that path
     - 7.453 ns
     - 7.458 ns
   * - Launch and capture clock of that path
     - 2.178 ns, 2.008 ns
     - 2.274 ns, 2.145 ns
   * - Hold, slow and fast corners, worst slack
     - +0.290 ns, +0.099 ns
     - +0.273 ns, +0.099 ns

The worst path is the same in both, from ``answer_offset[5]`` to ``dphi_step[41]`` inside growth engine 3, and no longer the one from claim bank 0 to the drain. The fill slows its data path by 5 ps, but it also delays the capture clock by 137 ps and the launch clock by only 96 ps, so the skew is 41 ps better. Sign-off reads the layout without fill, which on run r11 is the worse of the two cases.

On the release layout (run r12) grounded fill costs 37 ps again: +0.123 ns without fill and +0.086 ns with every filler on ``VSS``, both on paths from claim bank 7's ``steal_count[3]`` to the drain's ``correction`` registers. Hold goes from +0.218 and +0.086 ns to +0.185 and +0.082 ns at the slow and fast corners. Sign-off's setup slack on that layout is +0.102 ns, so it holds the measured cost.

Spare cells
-----------

A logic fix after tape-out should need new metal masks only, so the placement stage adds 96 groups of unused cells that a metal-only change can wire in. The group is chosen for the fixes that this block is likeliest to need: a missed term or a wrong polarity in the control logic, a changed condition in the claim decision, and a select or a late flag in the record path.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 25 10 65

   * - Cell
     - Count
     - Use
   * - ``sg13g2_nand2_1``
     - 2
     - an extra enable or qualifier term, and with the NOR the base of any small function
   * - ``sg13g2_nor2_1``
     - 2
     - the same for active-low terms, such as a valid masked by a stall
   * - ``sg13g2_inv_2``
     - 2
     - a polarity fix, with drive for a few loads
   * - ``sg13g2_a21oi_1``
     - 1
     - an AND-OR term, the shape of a claim condition (rank test and owner test, or a bypass)
   * - ``sg13g2_o21ai_1``
     - 1
     - the dual OR-AND term
   * - ``sg13g2_xor2_1``
     - 1
     - one bit of a rank or address comparison, or a polarity under control
   * - ``sg13g2_mux2_1``
     - 1
     - a select in the record path or in the claim bypass
   * - ``sg13g2_buf_4``
     - 1
     - a repeater for a long net across the crossbar
   * - ``sg13g2_dfrbp_1``
     - 1
     - a register with reset, for a delayed flag or a missing pipeline stage
   * - ``sg13g2_tielo``
     - 3
     - the other inputs, eight at most on each (the kit's fanout limit)
   * - ``sg13g2_tiehi``
     - 1
     - the flop's reset, held inactive

A group holds 12 spare gates and 4 tie cells in 190.5 um2, three rows of about 18 um with the tie cells in a fourth. The 96 groups add 1,152 spare gates and 384 tie cells (18,289 um2). Against the 86,115 logic cells of release 1.0's sign-off, the gates are 1.34% and all 1,536 cells 1.78%.

Spreading
~~~~~~~~~

``flow/spares.tcl`` places the groups by the density of the logic after the timing-driven global placement. Every placed cell counts once, and twice where fixes are likeliest:

- in the crossbar strip, between the right bank column and the FIFOs,
- in the bank channels, each between a bank facing up and the bank above it facing down,
- within 400 um of the notch's inner corner (Manhattan distance), where ingest takes the tower input,
- in any 40 um bin that holds a register of the AHB slave, the TAP, the register file, the event control or the BIST controller.

The zones are found from the macros, the outline and the register names. In run p10 they held 31,202 of the 105,875 placed cells. The weighted cells are cut in two across the longer side, at the share of the groups that each side gets, until each part holds one group. Every group therefore serves an equal weight of logic, and the groups lie closer together where logic is dense or fix-prone. A group goes to the cell of its part nearest the part's weighted centre where its outline is inside the core, clear of every macro halo, at least 150 um from every partial blockage, and where the placed cells fill at most 45% of its 10 um bins. A part with no such place takes the nearest one outside it (9 parts in run p10).

The margin and the fill limit keep the groups out of the channel mouths and the column gap, where the turning routes run, and out of logic that legalization would have to push aside. Global routing beside the column gap is close to its limit, and the overflow there moved by tens of tracks with small changes of the placement elsewhere. The settings are the best of those tried, from the same floorplan at four threads:

.. list-table:: Placement settings of the spares tried, against the flow without them
   :header-rows: 1
   :widths: 55 20 25

   * - Groups placed
     - Global route overflow (tracks)
     - Setup slack after the timing ECO (ns)
   * - none (the flow of run r09, same global routes)
     - 23
     - +0.005
   * - clear of halos and blockages only
     - 107
     - not run
   * - 90 um from partial blockages
     - 44
     - not run
   * - 150 um from partial blockages
     - 19
     - -0.239 (4 endpoints)
   * - as above, and none between two bank pairs
     - 334
     - -0.183 (17 endpoints)
   * - 150 um, bins at most 35% filled
     - 92
     - not run
   * - 150 um, bins at most 45% filled (run p10, kept)
     - 29
     - +0.038

Tie-offs and protection
~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate is tied low and the flop's reset is tied high, so nothing toggles under the virus workload. The flop's clock is tied low with the rest, which keeps it off the clock tree: ``core_clk`` has 22,042 sinks in run p10 as in run r09, and the tree builder never stops on a spare. Outputs are left open. Every instance and net begins with ``spare_`` and carries dont_touch, which the database keeps from stage to stage. In run p10 all 1,536 spare cells reached the ECO stage with their cells and their 2,784 pin connections unchanged. Timing repair neither sized, buffered nor removed them, and filler went around them. The groups are added after the chains are stitched and nothing stitches again later, so no spare flop is on a chain. The spare flops stay plain ``sg13g2_dfrbp_1``, because a scan flop would have nothing to shift.

Each group is given a place of its own. ``flow/spares.tcl`` snaps the chosen outline to whole rows and sites, keeps it out for the groups placed after it, and sets every spare cell FIRM there, so no legalization, repair, clock tree or ECO step of the later stages can move it. On the ECO layouts of release 1.2 (runs r11 and r12) all 1,536 spare cells are fixed, every one lies within 13.8 um of its group's median position, and no two group outlines overlap. Release 1.1 (run r10) held the spares only at placement, because holding them to the end had cost the timing ECO 89 ps of setup in that flow (run record p10). Its routing stage then moved two cells of group 4 by about 170 um, and groups 85 and 86 were given one place.

Checks and views
~~~~~~~~~~~~~~~~

``make spare-table SPARE_RUN=NAME SPARE_STAGE=STAGE`` checks the spares of a stage's DEF and writes the table below, which names every check that fails. The checks are that every group from 000 up is there with the cells of group 000, that no spare output drives a net, that the flop's reset is on a tie-high cell of the spares and every other input on a tie-low one, that no tie cell drives more than eight inputs, that every cell lies within 60 um of its group's median position, that no two group outlines overlap, that every spare cell is fixed in place, and that no spare is on a scan chain or shares a net with a scan flop. ``make spare-table-faults`` plants each fault in what it read (``tests/cases/spare_faults``) and passes only if each makes its own check fail, and CI runs it on the placed DEF. ``make spare-picture SPARE_RUN=NAME`` draws the groups over the placed logic.

On the ECO layout of release 1.2 (``make spare-table SPARE_RUN=r12 SPARE_STAGE=eco``) every check passes, and the table below names no failed check. On that of release 1.1 the grouping check failed for the two cells of group 4 above.

.. figure:: spares.png
   :alt: Spare groups of run r17 over the placed logic

   Spare groups of release 1.7, run r17 (red squares, one for each group) over the logic of that run (grey, darker where denser), the macros (blue) and the partial blockages (orange outlines), drawn by ``make spare-picture SPARE_RUN=r17 SPARE_STAGE=eco`` from the ECO DEF.

.. list-table:: Run p10 against the flow without spares (run r09's global routes and ECO, rebuilt at four threads)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Without spares
     - Run p10
   * - Setup slack after placement (ns)
     - 0.736
     - 0.718
   * - Setup slack after the clock trees (ns)
     - 0.581
     - 0.590
   * - Setup slack on the global routes (ns)
     - 0.133
     - 0.091
   * - Global route overflow (tracks)
     - 23
     - 29
   * - Setup slack after the timing ECO, extracted (ns)
     - +0.005
     - +0.038
   * - Hold slack after the timing ECO, fast corner (ns)
     - 0.104
     - 0.079
   * - Cell area after the timing ECO (um2)
     - 3,739,678
     - 3,789,821
   * - Router markers after the timing ECO
     - 66
     - 66
   * - Sign-off setup slack, every mode and corner (ns)
     - +0.138
     - +0.008
   * - Sign-off hold slack (ns)
     - +0.074
     - +0.073

The sign-off figures without spares are run r09's. Those of run p10 come from sign-off's structure, equivalence, timing, clock, constraint and electrical checks on its ECO layout, which all passed but the port buffer check. In run p10 ``trst_n`` drove the TAP's TDO register directly, because the clock stage ended with that register on the port again after it had put a buffer there.

.. include:: generated/spares.rst

Checks
------

``flow/scripts/check_floorplan.py`` holds the placed DEF, the floorplan DEF, the chain order and the flow's settings to this chapter: utilization at the floorplan within 1.5 points of 52%, the macro counts, R0 or MX only, fixed and inside the outline, the channel widths, no cell within the halo or outside the polygon, blockages at the channel mouths, pin edges and layers, signal layers up to Metal5 and no TopMetal2, every flop a scan flop, balanced chains per clock, every chain connected from its ``scan_in`` to its ``scan_out``, no chain ending on a synchronizer, and one cell on the net of every signal port but the clock ports and the unread ``ahb_htrans[0]``, within 35 um of its pin, the limit, clock ports and unread ports being the Makefile's, which the port table uses too. The distance is measured as the port table measures it (Port cells above), along x plus along y from the centre of the pin to the mean of the centres of the shapes of the cell's pin, so a buffer placed too far out is found at placement and not only on the final layout. Any missing file or section fails it. With ``--faults tests/cases/floorplan_faults`` it also plants each fault described there (a turned bank, a cell in a halo, a cluster pin on the bottom edge, a short chain, a chain ending on a synchronizer, signals on TopMetal1, an outline sized for a larger netlist, the buffer of ``ahb_haddr[0]`` moved to 40 um from its pin) and passes only if each makes its check fail. Where a case names a port, the failure must name it too. With ``--listed signoff/pending`` a failing check whose name follows ``floorplan_`` among the pending file's keys is still printed as a failure but does not fail the run, and a listed check that passes fails it.
