# deliberate fault, expected to fail: constraints:func
# The functional constraints with an exception on a misspelled port.
source [file join [file dirname [info script]] .. .. .. constraints func.sdc]
# cluster output: misspelled on purpose
set_false_path -hold -to [get_ports clu_dta*]
