# Setup repair on extracted parasitics after the detailed route. Hold was
# repaired before routing, and the flow's session also times the shift paths
# that sign-off's modes exclude, so hold is left alone here.
repair_routed_timing -extract_args [list -ext_model_file $::env(ROUTED_REPAIR_RULES)] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_hold -route_args $::all_args
