# Timing repair on the detailed routes

# Repair on extracted parasitics
# The estimates of global routing left the memories' data inputs about 0.1 ns
# more hold slack than extraction gives, so these are mended here once more.
repair_routed_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTE_RCX_RULES)]

# Repair hold again on minimum RC, as sign-off reads the fast corner
# repair_routed_timing extracts one model for both corners, so the pass
# above reads fast-corner hold on nominal capacitance, up to 36 ps better
# than sign-off. This pass extracts with the capacitance scaled to the
# fast corner's, and pads only the ends under its margin, since padding
# every end near it took about 1,000 more hold cells on the base. It pads
# with delay cells alone, as the repair after the tree does.
set buffers [get_lib_cells {sg13g2_buf_* sg13g2_inv_*}]
set_dont_use $buffers
repair_routed_timing -skip_design -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN_MIN_RC) \
  -hold_args -hold_missed_only -extract_args [list -ext_model_file $::env(ROUTE_RCX_RULES_MIN_RC)]
unset_dont_use $buffers
set_dont_use $::env(DONT_USE_CELLS)

# Count what the router leaves after the repair
detailed_route -check_only
report_worst_slack -max
report_worst_slack -min
