# Setup repair on extracted parasitics after the detailed route. Hold was
# repaired before routing, and the flow's session also times the shift paths
# that sign-off's modes exclude, so hold is left alone here. So are the
# limits: the pins over them are the output pads' board load, and the repair
# of design rules stopped with an internal error (LPN-0009) in run r23.
repair_routed_timing -extract_args [list -ext_model_file $::env(ROUTED_REPAIR_RULES)] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_hold -skip_design -route_args $::all_args
