s03: synthesis after the datapath and growth-core reductions
=============================================================

After s01 the RTL was reduced unit by unit, each change kept only while the unit benches still matched the reference model cycle for cycle. Built for area, unit by unit, the growth core went from 51,924 to 42,523 cells (engine 9,755 to 7,184, crossbar 2,307 to 1,439) and the datapath units from 47,619 to 43,336 (seed queue 12,555 to 10,301, cluster table 24,040 to 22,152). With clock gates inferred in synthesis as well (run p02), the whole block now gives::

  cells            90507
  logic_cells      86380
  buffers          4125
  inverters        9684
  flops            22296
  clock_gates      565
  cell_area_um2    1754450.4

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Logic cells
     - Flip-flops
     - Cell area (mm2)
   * - s01, first RTL
     - 132,179
     - 125,780
     - 23,166
     - 2.16
   * - s03, reduced RTL
     - 90,507
     - 86,380
     - 22,296
     - 1.75

The logic cells are now inside the 96,000 that sign-off allows for the specification's 64,000, but the block is still 2.8 times the planned 32,000 cells. Most of what is left is registers that the architecture asks for: the two table copies (7,168), the eight banks' ingest and steal buffers, the engines' neighbour lists and sums, and the seed queue. Removing the table's record copy would need a third event phase in the table and was rejected (the next event loads its seeds at cycle 550, while records are read until 583). The synthesis report's worst slack of -1.58 ns is on ideal clocks and fan-out wires before any repair; placement repairs it (run p02 gave +0.86 ns on a netlist of the same size).
