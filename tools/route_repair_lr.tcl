# Timing repair on the detailed routes of the long-reach derivative

# The block's repair, on nominal and minimum capacitance
source [file join $::env(PROJECT_ROOT) tools route_repair.tcl]

# Limits on the slow corner's capacitance
# Sign-off reads the slow corner on the nominal capacitance times 1.12, so a
# net that the block's repair leaves just under a capacitance or slew limit
# on nominal capacitance can break it there. This pass extracts with the
# slow corner's capacitance and mends limits, and setup where that model
# misses it; it makes no hold repair, so the hold pass above stands.
repair_routed_timing -skip_hold -setup_margin 0 \
  -extract_args [list -ext_model_file $::env(ROUTE_RCX_RULES_MAX_RC)]

# Count what the router leaves after this pass
detailed_route -check_only
report_worst_slack -max
report_worst_slack -min
