# Setup repair on extracted parasitics after the detailed route. Hold was
# repaired before routing, and the flow's session also times the shift paths
# that sign-off's modes exclude, so hold is left alone here. So are the
# limits: the pins over them are the output pads' board load, and the repair
# of design rules stopped with an internal error (LPN-0009) in run r23.

# The worst end is a queue bank's read data, which repair cannot speed up and
# which stays under the margin, so the repair goes on with the ends in reach
# and keeps a round for any gain. The core has room, so speed is priced high.
set_opt_config -close_reachable 1 -area_per_period 10

repair_routed_timing -extract_args [list -ext_model_file $::env(ROUTED_REPAIR_RULES)] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_hold -skip_design -all_gains -route_args $::all_args
