# Finishing stage: filler, final checks, DEF and netlist, GDS, extracted timing

source [file join [file dirname [info script]] setup.tcl]

load_timed route
file mkdir $build_dir/finish

# Filler
# Plain fill cells only: the kit's decap cells break the Metal1 spacing rule M1.b beside the
# routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Final checks
check_antennas -report_file $build_dir/finish/antenna.rpt
run_hook finish_checks

# The DEF and the database are written before extraction, which drops the router's patches.
save_stage finish

# GDS with the kit's cell and SRAM layouts
set merge_command [list python3 $flow_dir/scripts/merge_gds.py $build_dir/finish/$design.def $build_dir/finish/$design.gds]
foreach memory $memories { lappend merge_command --memory $memory }
puts [exec {*}$merge_command 2>@1]

# Extracted timing
extract_corners $build_dir/finish

timing_summary $build_dir/finish/summary.tsv

set report $build_dir/finish/timing.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report
report_checks -corner slow -path_delay min -group_path_count 10 -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 3 >> $report
