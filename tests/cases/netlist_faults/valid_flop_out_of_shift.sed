# deliberate fault for the scan shift: the clu_valid register takes its functional input in shift
/\\clu_valid\$_DFF_PN0_ /,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
