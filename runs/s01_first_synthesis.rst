s01: first synthesis and placement at full size
================================================

The first synthesis of the whole RTL (four engines, slow corner, timing-driven, registers kept under their names, clock gates only where the RTL instantiates them) gave 132,179 cells, 23,166 of them flip-flops, and 2.16 mm2 of cell area. The plan expected about 32,000 cells, and the specification's ceiling is 64,000, with 96,000 logic cells allowed in the synthesized netlist. Placement on an outline derived from that area at 52% (4,016 by 2,510 um) gave a worst setup slack of -5.38 ns before any repair.

::

  cells            132164
  logic_cells      125780
  inverters        19091
  flops            23166
  clock_gates      303
  sg13g2_a22oi_1   25525

Flip-flops by unit: engines 4,830, claim banks 5,536, cluster tables 8,302, record unit 1,125, ingest 970, seed queue 864. A synthesis of each unit alone, built for area, gave the table 23,842 cells, each engine 10,180, the seed queue 12,555, the ingest 6,797, the record unit 4,488 and each claim bank 1,342.

Two causes dominate. About 16,000 registers with an enable keep a hold multiplexer (an a22oi and an inverter each) because synthesis inferred no clock gates, and the engines, the seed queue and the table's update ports are built wider than they need to be. The register count itself follows the plan's own structure (the two table copies alone are 7,168 flip-flops), so the plan's estimate of 32,000 cells cannot be reached with it.

ENGINES is set within 3 to 5 to come nearest the planned size of about 32,000 cells and 15 SRAMs. Three engines would save about 10,000 cells, a tenth of the excess, but leave 14 macros and cut the peak to 256 towers per window, and five would add a macro and 10,000 cells. Four is the only count with 15 macros, and no count comes near 32,000 cells, so we keep four engines and reduce the cells instead: clock gates inferred in synthesis (with their test enables tied to scan_en by the scan step), narrower engine and seed-queue logic, and table update ports split by rank parity. The figures of the next synthesis go in the runs table.
