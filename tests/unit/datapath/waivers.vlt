`verilator_config
// Warnings inside the kit's cell and SRAM models
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell/verilog/*"
lint_off -rule WIDTHTRUNC -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/ihp-sg13g2/libs.ref/*"
// The package serves every unit
lint_off -rule UNUSEDPARAM -file "*nidd_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*nidd_pkg.sv"
// Assertions sample the reset as a plain input
lint_off -rule SYNCASYNCNET
// Scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*nidd_topo.sv" -match "*scan_in*"
lint_off -rule ASCRANGE -file "*rtl/*" -match "*[0:31]*"
// Quotient bits below a divider stage's own are zero and are not registered
lint_off -rule UNUSEDSIGNAL -file "*rtl/topo_divider.sv" -match "*quotient_d*"
// The product's low byte is not part of the significance
lint_off -rule UNUSEDSIGNAL -file "*rtl/topo_multiplier.sv" -match "*low_product*"
