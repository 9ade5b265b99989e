# ECO 3 revision field in metal

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. nets.tcl]

# Note every cell and its place, fill included
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set start_places [cell_places $block]

# Move each changed bit to the other cell of its pair
global_route -start_incremental
set touched [set_revision_bits $block $::env(REVISION_BITS)]
puts "eco: [expr {[llength $touched] / 2}] revision bits moved, nets [join [lmap net $touched { $net getName }] {, }]"
if {[llength $touched] == 0} {
  utl::error FLW 90 "the patched netlist sets no revision bit other than the database"
}

# Route the changed nets again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# An antenna fault must be mended by routing, since a diode would change the
# base layers
set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if {$violations > 0} {
  utl::error FLW 91 "$violations nets break the antenna rules after the ECO"
}
if {![design_is_routed]} {
  utl::error FLW 92 "the ECO left nets unrouted"
}

# Check that no cell changed
set end_places [cell_places $block]
if {$end_places ne $start_places} {
  utl::error FLW 93 "the ECO changed cells of the start database"
}
puts "eco: [dict size $end_places] cells, fill included, as in the start database"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
