# Timing repair on the built tree

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# Report slack before repair
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report slack after repair
report_worst_slack -max
report_worst_slack -min
report_tns
