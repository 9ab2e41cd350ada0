# deliberate fault for the reset check: the AHB front end's transfer state loses its reset
/\\u_ahb_slave\.state_q\[[0-9]*\]\$_DFFE_PN0P_ /,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
