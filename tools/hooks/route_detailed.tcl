# Repair after detailed routing
# laypnr's repair_routed_timing extracts, repairs slew, load, setup and hold, routes the changed
# nets again and keeps only the rounds that gain. Hold keeps 0.05 ns in hand for the minimum RC
# corner that sign-off reads at the fast corner. Setup keeps 0.12 ns in hand, because sign-off's
# extraction read the first routed layout 0.14 ns worse than this one did.
repair_routed_timing -setup_margin 0.12 -hold_margin 0.05 -extract_args [list -ext_model_file $::rcx_rules] \
  -repair_args $::repair_options -hold_args $::repair_options -route_args $::route_options
