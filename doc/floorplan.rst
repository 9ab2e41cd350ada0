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

First synthesis gave 132,000 cells and 23,166 flops, more than twice the planned cell area, so the outline grew by a quarter in each direction. If a netlist is small enough that the macro rows no longer fit at 52%, the floorplan script grows the outline to the smallest one that holds them and warns, and the floorplan check then fails on utilization.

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
   :alt: Crossbar strip of the routed layout of run r09

   The crossbar strip in the routed layout of run r09 after the timing ECO, drawn by ``make picture`` from x = 1,688.0 to 2,202.6 um and y = 175.8 to 463.9 um. The crossbar gap runs from the right bank column's edge at x = 1,707.95 um to the growth FIFOs at x = 2,182.56 um. The window is centred on the channel between claim banks 4 and 5 on the left and the FIFOs of engines 0 and 1 on the right, so the pins of all four macros face into it. Standard cells are outlined in blue and the signal wires are added at about half strength in the layout viewer's layer colours. Metal5 straps are orange bands and TopMetal1 straps cyan outlines. SRAM signal pins are green squares.

Keep-outs
---------

Rows are cut 12 um around every macro, so no cell is placed against a macro's edge or over its pins' access. Partial placement blockages at 50% density cover the gap between the bank columns, both mouths of each bank channel towards the crossbar and the FIFOs, the left mouths of the bank channels, 30 um at each end of the bank channels and the pair gap beside the column gap, and the mouth of the adjacency channel on the engines' side. These carry the routes that turn into and out of the channels, and the placer would otherwise fill them.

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
   :alt: Notch corner of the routed layout of run r09

   The notch's inner corner in the routed layout of run r09 after the timing ECO, drawn by ``make picture`` in the same way as the crossbar strip, from x = 1,648.9 to 1,998.9 um and y = 1,076.9 to 1,311.9 um. The tower pins run up the vertical notch edge (white, Metal3) and along the horizontal one (magenta, Metal2), each with a tick out of the die. The lower right corner of the noise table, with its pins, is at the top left and the upper right corner of claim bank 7 at the bottom left.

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

Checks
------

``flow/scripts/check_floorplan.py`` holds the placed DEF, the floorplan DEF, the chain order and the flow's settings to this chapter: utilization at the floorplan within 1.5 points of 52%, the macro counts, R0 or MX only, fixed and inside the outline, the channel widths, no cell within the halo or outside the polygon, blockages at the channel mouths, pin edges and layers, signal layers up to Metal5 and no TopMetal2, every flop a scan flop, balanced chains per clock, every chain connected from its ``scan_in`` to its ``scan_out`` and no chain ending on a synchronizer. Any missing file or section fails it. With ``--faults tests/cases/floorplan_faults`` it also plants each fault described there (a turned bank, a cell in a halo, a cluster pin on the bottom edge, a short chain, a chain ending on a synchronizer, signals on TopMetal1, an outline sized for a larger netlist) and passes only if each makes its check fail.
