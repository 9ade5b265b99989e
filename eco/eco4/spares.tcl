# ECO 4 on the spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. nets.tcl]

# Note every cell, fill included, with its master and place
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Find a cell or net by its name in the DEF, escaped or not
proc find_named {block kind name} {
  foreach candidate [list $name [string map {\\ ""} $name]] {
    set object [expr {$kind eq "inst" ? [$block findInst $candidate] : [$block findNet $candidate]}]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

global_route -start_incremental

# Set the revision field
set touched [set_revision_bits $block $::env(REVISION_BITS)]
puts "eco: [expr {[llength $touched] / 2}] revision bits moved"

# Wire the spares as the gate map gives, off their ties
set changes [open $::env(ECO_CHANGES)]
set connected 0
set made 0
while {[gets $changes line] >= 0} {
  lassign [split $line "\t"] action inst_name pin net_name
  if {$action ne "connect"} {
    utl::error FLW 94 "unknown change '$line'"
  }
  set inst [find_named $block inst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 95 "no cell $inst_name in the start database"
  }
  set iterm [$inst findITerm $pin]
  set net [find_named $block net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    incr made
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
  incr connected
}
close $changes
set touched [lsort -unique $touched]
puts "eco: $connected pins connected, $made nets made, [llength $touched] nets to route"
if {[over_fanout $block] > 0} {
  utl::error FLW 96 "the change puts a net over the fanout limit"
}
orfs_write_db $::env(RESULTS_DIR)/eco_1_netlist.odb

# Route the changed nets again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/eco_2_grt.odb

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
orfs_write_db $::env(RESULTS_DIR)/eco_3_route.odb

# An antenna fault must be mended by routing, since a diode would change the
# base layers
set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if {$violations > 0} {
  utl::error FLW 97 "$violations nets break the antenna rules after the ECO"
}
if {![design_is_routed]} {
  utl::error FLW 98 "the ECO left nets unrouted"
}

# Check that no cell changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] ||
      [dict get $start_places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $start_places]} {
  utl::error FLW 99 "the ECO changed $moved cells of the start database"
}
puts "eco: [dict size $start_places] cells, fill included, as in the start database"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
