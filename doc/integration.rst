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
