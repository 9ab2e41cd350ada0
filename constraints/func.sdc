# Functional mode
set sdc_mode func
source [file join [file dirname [info script]] nidd_topo.sdc]
