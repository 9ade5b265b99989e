# Antenna repair on the global routes

# Keep 30 percent below the ratios, because detailed routes come out longer
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
