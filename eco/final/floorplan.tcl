# Final revision floorplan from the base

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables floorplan

# Read the base floorplan database
set base_odb $::env(BASE_FLOORPLAN)
puts "reading the base floorplan from $base_odb"
read_db $base_odb
set block [ord::get_db_block]

# Note the supply nets, their pins and their connection rules
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set pins [lmap bterm [$net getBTerms] { list [$bterm getName] [$bterm getIoType] }]
    dict set supplies [$net getName] [list [$net getSigType] $pins]
  }
}
set rules [lmap rule [$block getGlobalConnects] {
  list [[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern]
}]
if {[dict size $supplies] == 0 || [llength $rules] == 0} {
  utl::error FLW 40 "$base_odb has no supply nets or no supply connection rules"
}

# Keep only macros, pins and supply wiring
# Pins must keep their nets to stay in the DEF, so those nets only lose their
# cell connections. Every other cell and net goes.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
  }
}
set base_def $::env(OBJECTS_DIR)/2_floorplan_base.def
puts "base floorplan without its $removed cells to $base_def"
write_def $base_def
odb::dbChip_destroy [[ord::get_db] getChip]

# Load the final netlist as the stock stage does
load_design 1_synth.odb 1_synth.sdc
set block [ord::get_db_block]
eliminate_dead_logic

# Give every tied pin its own tie cell, as in the base
foreach variable {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lassign $::env($variable) cell port
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

# Repair setup on ideal wires, as the stock stage does
repair_timing_helper -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap"
report_metrics 2 "floorplan final" false false

# Swap in the scan flops before the grid comes in
source $::env(POST_FLOORPLAN_TCL)

# Create the supply nets, their pins and the base's connection rules
dict for {name supply} $supplies {
  lassign $supply type pins
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  foreach pin $pins {
    lassign $pin pin_name direction
    set bterm [odb::dbBTerm_create $net $pin_name]
    $bterm setSigType $type
    $bterm setIoType $direction
    $bterm setSpecial
  }
}
foreach rule $rules {
  lassign $rule net_name inst_pattern pin_pattern
  add_global_connection -net $net_name -inst_pattern $inst_pattern -pin_pattern $pin_pattern
}

# Read outline, rows, tracks, pins, macros, keep-outs and grid
# The netlist already holds every pin and macro, so the DEF only places them
# and adds the supply wires.
read_def -floorplan_initialize $base_def
global_connect
source $::env(FASTROUTE_TCL)

# Check that pins, macros and grid all came in
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 41 "pin [$bterm getName] has no place in the base floorplan"
  }
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {[$inst getPlacementStatus] ne "FIRM" || [$inst getHalo] eq "NULL"} {
    utl::error FLW 42 "macro [$inst getName] is not placed with a halo in the base floorplan"
  }
  incr macros
}
set shapes 0
dict for {name supply} $supplies {
  set count 0
  foreach wire [[$block findNet $name] getSWires] {
    incr count [llength [$wire getWires]]
  }
  if {$count == 0} {
    utl::error FLW 43 "supply net $name has no wires in the base floorplan"
  }
  incr shapes $count
}
puts "base floorplan read: [llength [$block getRows]] rows, [llength [$block getBTerms]] pins,\
  $macros macros, [llength [$block getBlockages]] blockages, $shapes supply shapes"
source $::env(POST_PDN_TCL)

report_design_area
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_floorplan.sdc
