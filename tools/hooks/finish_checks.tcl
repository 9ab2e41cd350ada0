# Router checks on the finished layout
# laypnr's own rule check and wiring trace, run again after filler so that sign-off's routing
# check holds no surprise. The stage names its report folder in check_dir.
detailed_route -check_only -output_drc $::check_dir/drc.rpt
set faults [check_wiring]
puts "[file tail $::check_dir]: check_wiring found $faults faults"
