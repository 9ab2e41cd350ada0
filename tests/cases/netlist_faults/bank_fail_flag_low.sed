# deliberate fault for memory BIST: the status flop of claim bank 5's fail bit never set
/\\u_mbist\.fail_q\[5\]\$/,/;/s/\.D([^)]*)/.D(1'b0)/
