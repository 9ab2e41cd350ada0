name,figure,value
nidd_topo,bench_peak_towers_per_window,341.33
nidd_topo,bench_towers_per_window,293.71
nidd_topo,bench_virus_end_ns,238705
nidd_topo,bench_virus_start_ns,222206
nidd_topo,cell_area_um2,2.57484e+06
nidd_topo,core_area_um2,8.96385e+06
nidd_topo,die_area_um2,9.01527e+06
nidd_topo,excepted_endpoints,4148
nidd_topo,exceptions,19
nidd_topo,growth_efficiency,0.860487
nidd_topo,hold_slack_ns,0.105003
nidd_topo,max_delays_ns,103.316
nidd_topo,period_ns,8.316
nidd_topo,power_mw,146.667
nidd_topo,setup_slack_ns,0.314176
nidd_topo,synth_cells,106094
nidd_topo,timed_endpoints,190272
nidd_topo,wire_length_um,1.18382e+07
