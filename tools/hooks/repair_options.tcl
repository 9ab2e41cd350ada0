# Repair options of the clock and routing stages
# As in placement, laypnr's repair_timing may not rebuild cones of logic, which lengthens the
# equivalence proof of the layout for no gain in slack.
set ::repair_options -skip_remap
