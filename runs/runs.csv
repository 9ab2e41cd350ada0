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
g06_wide_stacks,2026-12-22,9d0dd02,global route,-1.067,-62.381,0.007,55603,,,3787554,,r06_grid_and_timing_eco.rst
g06_narrow_stacks,2026-12-22,a0dc36f,global route,-0.294,-0.994,0.100,2225,,,3747656,,r06_grid_and_timing_eco.rst
f06_signoff,2026-12-22,a0dc36f,sign-off,-0.153,-0.185,0.072,,0,90159,3751241,,r06_grid_and_timing_eco.rst
e07_timing_eco,2026-12-22,a5f8987,timing ECO,0.039,0.0,0.088,,,,3751834,,r06_grid_and_timing_eco.rst
f07_signoff,2026-12-22,a5f8987,sign-off,0.119,0.0,0.073,,0,90159,3751834,,r06_grid_and_timing_eco.rst
d08_notch_markers,2026-12-23,a0dc36f,router check,,,,,66,,,,d08_notch_markers.rst
t08_mutants_and_dense_event,2026-12-23,2e2bd99,mutants,,,,,,,,,t08_mutants_and_dense_event.rst
n08_netlist_tests,2026-12-23,6a8ae67,netlist simulations,,,,,,,,,n08_netlist_tests.rst
g08_grid_trials,2026-12-23,0448cce,drop estimate,,,,,,,,,g08_grid_redesign.rst
r08_global_route,2026-12-23,3cf0087,global route,0.133,0.000,-0.031,23,,,,,r08_grid_and_congestion.rst
r09_timing_eco,2026-12-23,f8d85ec,timing ECO,0.005,0.0,0.104,,66,,3739678,,r09_release.rst
r09_signoff,2026-12-23,f8d85ec,sign-off,0.138,0.0,0.074,23,0,90159,3739678,,r09_release.rst
p10_spare_trials,2026-12-23,3ac4f17,timing ECO,0.038,0.0,0.079,29,66,,3789821,,p10_spare_trials.rst
r10_signoff,2026-12-23,1919269,sign-off,0.129,0.0,0.062,19,170,90159,,,r10_release.rst
r11_signoff,2026-12-23,f511271,sign-off,0.209,0.0,0.079,6,33,90159,,,r11_release.rst
r12_signoff,2026-12-24,62e2f5f,sign-off,0.102,0.0,0.022,158,38,90159,,,r12_release.rst
r12_drc_extra,2026-12-24,39bdb0f,extra DRC rules,,,,,39,,,,r12_release.rst
r12_recheck_signoff,2026-12-24,b9bf27a,sign-off,0.102,0.0,0.022,,39,90159,,,r12_release.rst
t13_port_order,2026-12-24,c547be4,sign-off slack check (trial),0.229,0.0,0.093,141,,,,,r13_release.rst
t13_overflow_attempts,2026-12-24,a9dd9ef,global route (five trials),,,,,,,,,r13_release.rst
r13_signoff,2026-12-24,cb9836d,sign-off,0.233,0.0,0.101,84,34,90159,,,r13_release.rst
r13_drc_extra,2026-12-24,cb9836d,extra DRC rules,,,,,34,,,,r13_release.rst
r13_release,2026-12-24,cb9836d,sign-off as a release,0.233,0.0,0.101,84,34,90159,,,r13_release.rst
r14_signoff,2026-12-24,f879d64,sign-off,0.299,0.0,0.108,39,33,90159,,,r14_release.rst
r14_release,2026-12-24,f879d64,sign-off as a release,0.299,0.0,0.108,39,33,90159,,,r14_release.rst
r15_trial_y2,2026-12-25,,timing ECO,-1.782,-164.4,0.106,1742,,106062,,52.0,r15_release.rst
r15_trial_t1,2026-12-25,2c28a2c,timing ECO,0.301,0.0,0.105,21,,106212,,52.0,r15_release.rst
r15_trial_t2,2026-12-25,6db0ba4,timing ECO,0.221,0.0,0.116,64,,106212,,53.9,r15_release.rst
r15_first_signoff,2026-12-25,523801c,sign-off (stopped on electrical),0.220,0.0,0.116,64,,106212,,53.9,r15_release.rst
r15_signoff,2026-12-25,2b4c087,sign-off,0.220,0.0,0.116,64,33,106212,,53.9,r15_release.rst
r15_release,2026-12-25,2b4c087,sign-off as a release,0.220,0.0,0.116,64,33,106212,,53.9,r15_release.rst
r16_trial_high,2026-12-25,c12ce04,global route (high-effort synthesis),-1.031,-12.803,-0.123,4643,,104310,,53.7,r16_release.rst
r16_trial_default,2026-12-25,c12ce04,timing ECO,0.150,0.0,0.098,710,,106332,,53.9,r16_release.rst
r16_first_signoff,2026-12-25,3c2082a,sign-off (layout of c12ce04),0.153,0.0,0.098,710,34,106332,,53.9,r16_release.rst
r16_signoff,2026-12-25,fe25c1f,sign-off,0.146,0.0,0.108,710,34,106332,,53.9,r16_release.rst
r17_signoff,2026-12-25,2fef3f3,sign-off (layout of 6b59efe),0.314,0.0,0.105,34,34,106094,,53.8,r17_release.rst
r17_release,2026-12-25,2fef3f3,sign-off as a release,0.314,0.0,0.105,34,34,106094,,53.8,r17_release.rst
r17_rebuild,2026-12-26,70b432c,eco (clock report only),0.313,0.0,0.105,,,106094,,53.8,r18_clock_trunks.rst
t1_trunk_drivers,2026-12-26,,eco (trial from r17's placement),0.288,0.0,0.106,36,,106094,,53.8,r18_clock_trunks.rst
r18_signoff,2026-12-26,bd08e66,sign-off,0.288,0.0,0.106,36,34,106094,,53.8,r18_clock_trunks.rst
