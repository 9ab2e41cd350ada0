# Placement stage: global placement, scan stitching, timing-driven placement, repair, legalization

source [file join [file dirname [info script]] setup.tcl]

load_design floorplan
source $flow_dir/scan.tcl
set block [ord::get_db_block]
file mkdir $build_dir/place

# First global placement, for scan order only
set density [setting PLACE_DENSITY 0.60]
global_placement -density $density -skip_io
run_hook place_first

# Scan chains by location
stitch_scan_chains $build_dir/place/scan_chains.tsv

# Timing-driven placement at the real clock
global_placement -timing_driven -routability_driven -density $density
run_hook place_global

# Port buffers and electrical repair
# buffer_ports also puts a buffer on scan_en, which repair_design then grows into a tree for
# its thousands of scan flop loads.
estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
improve_placement
check_placement -verbose
run_hook place_detailed

# Timing at the slow corner
estimate_parasitics -placement
set report $build_dir/place/timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -corner slow -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_design_area >> $report

set summary [open $build_dir/place/summary.tsv w]
puts $summary "wns_ns\t[format %.3f [sta::worst_slack -max]]"
puts $summary "tns_ns\t[format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_ns\t[format %.3f [sta::worst_slack -min]]"
close $summary

save_stage place
