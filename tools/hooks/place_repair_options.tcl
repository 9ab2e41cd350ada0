# Setup repair options of the placement stage
# laypnr's repair_timing rebuilds cones of logic unless told otherwise, and OpenROAD's never does.
# On this netlist it rebuilt about 900 cones for no gain in slack, and each one makes the
# equivalence proof of the placed netlist longer (RSZ-9903), so it is turned off. Pin swaps stay
# because -skip_pin_swap, which would also stop them, gave away 0.3 ns.
set ::repair_options -skip_remap
