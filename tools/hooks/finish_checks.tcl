# Router checks on the finished layout
# laypnr's own rule check and wiring trace, run again after filler so that sign-off's routing
# check holds no surprise.
detailed_route -check_only -output_drc $::build_dir/finish/drc.rpt
set faults [check_wiring]
puts "finish: check_wiring found $faults faults"
