# Hand-written input of make clock-share-faults, not a layout of the flow
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
- clk_leaf ( clkbuf_1 X ) ( reg_a CLK ) + USE CLOCK ;
- data ( reg_a Q ) ( gate_b A ) + USE SIGNAL ;
END NETS
END DESIGN
