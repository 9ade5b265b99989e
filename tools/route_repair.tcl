# Timing repair on the detailed routes

# Repair hold on extracted parasitics
# The estimates of global routing left the memories' data inputs about 0.1 ns
# more hold slack than extraction gives, so these are mended here once more.
repair_routed_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTE_RCX_RULES)]

# Count what the router leaves after the repair
detailed_route -check_only
report_worst_slack -max
report_worst_slack -min
