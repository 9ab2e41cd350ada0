# Clock tree stage: tree, propagated clocks, timing repair

source [file join [file dirname [info script]] setup.tcl]

load_design place

# IHP's Liberty limits every net to a fanout of 8, clock nets too, so leaves are clustered by 8.
clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
run_hook clock_tree

# The port budgets follow the tree, so the constraints are read again once it is built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

set report $build_dir/cts/timing.rpt
file mkdir $build_dir/cts
report_checks -corner slow -path_delay max -group_path_count 10 -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 >> $report
report_clock_skew >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

save_stage cts
