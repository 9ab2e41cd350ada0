`verilator_config
// Warnings raised inside the PDK's own SRAM and cell models
lint_off -rule WIDTHTRUNC -file "*/sg13g2_sram/verilog/*"
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell/verilog/*"
lint_off -rule TIMESCALEMOD -file "*/ihp-sg13g2/libs.ref/*"
