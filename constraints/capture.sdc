# Scan capture mode, at speed
set sdc_mode capture
source [file join [file dirname [info script]] nidd_topo.sdc]
