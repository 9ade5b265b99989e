# Timing repair on the built tree

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# Report slack before repair
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold with delay cells alone
# With buffers allowed, hold repair stacked buf_1 cells behind the delay
# cells, up to five deep at the memories' inputs. Delay cells alone need
# about 130 fewer hold cells on the base.
repair_timing_helper -setup
set buffers [get_lib_cells {sg13g2_buf_* sg13g2_inv_*}]
set_dont_use $buffers
repair_timing_helper -hold
unset_dont_use $buffers
set_dont_use $::env(DONT_USE_CELLS)

# Give the spare setup slack back for power and area
# Delay cells alone took 0.02 mW more on the workload than release 1.0's
# hold cells. Downsizing the cells off the critical paths takes it back.
repair_timing -recover_power 100 -match_cell_footprint
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report slack after repair
report_worst_slack -max
report_worst_slack -min
report_tns
