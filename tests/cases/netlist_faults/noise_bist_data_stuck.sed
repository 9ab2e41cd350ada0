# deliberate fault for memory BIST: bit 63 of the noise table's BIST write data tied low
/\\u_ingest\.u_noise\.u_macro /,/;/s/\.A_BIST_DIN({[^,]*,/.A_BIST_DIN({1'b0,/
