run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,utilization_pct,record
m01_virus_slots,2026-12-22,,model,,,,,,,,,m01_virus_slots.rst
