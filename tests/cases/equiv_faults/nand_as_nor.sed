# deliberate fault, expected to be found not equivalent: the first two-input NAND becomes a NOR
0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /
