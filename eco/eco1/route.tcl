# ECO detailed routes and antennas

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_grt.odb eco_0_start.sdc
set_propagated_clock [all_clocks]

# Route the nets that the change left without wires
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/eco_3_route.odb

# Repair antennas on the new wires, up to three rounds
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "eco: $rounds rounds of antenna repair, $violations nets still break the antenna rules"
if {$violations > 0} {
  utl::error FLW 62 "$violations nets break the antenna rules after the ECO"
}
if {![design_is_routed]} {
  utl::error FLW 63 "the ECO left nets unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/eco_4_antenna.odb
