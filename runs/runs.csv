run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,utilization_pct,record
m01_virus_slots,2026-12-22,,model,,,,,,,,,m01_virus_slots.rst
s01_first_synthesis,2026-12-22,,synthesis,-1.494,-954.6,,,,132179,2155321,,s01_first_synthesis.rst
p01_first_placement,2026-12-22,,placement,-5.38,-1291,-0.48,,,132179,2492545,51.8,s01_first_synthesis.rst
s02_clock_gating,2026-12-22,,synthesis,-1.438,-1334.3,,,,90377,1752396,,p02_placement_repair.rst
p02a_previous_placement,2026-12-22,,placement,-0.548,-20.8,-0.534,,,90377,2207418,53.7,p02_placement_repair.rst
p02_placement_repair,2026-12-22,,placement,0.860,0.0,-0.572,,,90377,2196807,53.5,p02_placement_repair.rst
s03_reduced_rtl,2026-12-22,91b2a99,synthesis,-1.5842,-1386.5517,,,,90507,1754450,,s03_reduced_rtl.rst
p03_reset_chain_ends,2026-12-22,fbf0d53,placement,0.733,0.0,-0.439,,,90507,,,p02_placement_repair.rst
c04_clock_trees,2026-12-22,237d426,clock trees,0.431,0.0,0.100,,,,3725130,,r04_first_full_pass.rst
g04_global_route,2026-12-22,237d426,global route,-0.043,-0.081,0.069,3535,,,3755971,,r04_first_full_pass.rst
f04_first_signoff,2026-12-22,237d426,sign-off,-0.063,-0.177,0.070,,0,90159,3766707,,r04_first_full_pass.rst
f05_second_signoff,2026-12-22,237d426,sign-off,-0.063,-0.177,0.070,,0,90159,3766707,,r04_first_full_pass.rst
