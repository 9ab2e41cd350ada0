# deliberate fault, expected to fail: endpoints:func
# The functional constraints with the output delay of clu_valid taken away again.
source [file join [file dirname [info script]] .. .. .. constraints func.sdc]
unset_output_delay -clock core_clk [get_ports clu_valid]
