# Hand-written input of make clock-share-faults, not a layout of the flow
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
- clk_leaf ( clkbuf_1 X ) ( u_a\[3\] CLK ) + USE CLOCK ;
- gclk ( u_gate\[0\] GCLK ) ( u_b\[1\] CLK ) + USE CLOCK ;
END NETS
END DESIGN
