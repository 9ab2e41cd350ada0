# deliberate fault for the scan shift: the clock gate of SEED_THR has its test enable tied low
/\\u_regs\.u_seed_gate\.u_cell /,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
