# ECO fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_antenna.odb eco_0_start.sdc
set block [ord::get_db_block]

# Give the start cells their own placement status again
set status_file [open $::env(RESULTS_DIR)/eco_start_status.txt]
set restored 0
while {[gets $status_file line] >= 0} {
  lassign $line name status
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
    incr restored
  }
}
close $status_file
puts "eco: $restored start cells have their placement status again"

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
