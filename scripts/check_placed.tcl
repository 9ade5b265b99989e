# Placed design check

set failures 0

proc verdict {name count text} {
  global failures
  if {$count} {
    puts [format "FAIL  %-20s %s" $name $text]
    incr failures
  } else {
    puts [format "PASS  %-20s %s" $name $text]
  }
}

# Read the libraries and the placed database
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
puts "check of $::env(ODB) against $::env(SDC)"

# Count queries in the constraints that find nothing
# Each getter is wrapped while the file is read. A query with -quiet is
# allowed to come back empty and is not counted.
set unmatched {}
foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$getter ::ci_$getter
  proc ::$getter {args} [string map [list GETTER $getter] {
    set found [ci_GETTER {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "GETTER $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$getter {}
  rename ::ci_$getter ::$getter
}
foreach query $unmatched {
  puts "  matches nothing: $query"
}
verdict constraints [llength $unmatched] "[llength $unmatched] queries that match nothing"

# Find unconstrained endpoints, unclocked registers and loops
set checks {-no_clock -multiple_clock -loops -generated_clocks}
if {$::env(ENDPOINTS)} {
  lappend checks -unconstrained_endpoints
} else {
  puts "unconstrained endpoints are not judged with these constraints"
}
set report $::env(REPORT_DIR)/check_setup.rpt
check_setup -verbose {*}$checks > $report
set lines [split [string trim [read [set channel [open $report]]]] "\n"]
close $channel
foreach line [lrange $lines 0 19] {
  puts "  $line"
}
set findings [llength [lsearch -all -inline -not -exact $lines {}]]
verdict timing_setup $findings "$findings lines in [file tail $report]"

# Check the legality of the placement
set placement_error [catch {check_placement -verbose -report_file_name $::env(REPORT_DIR)/check_placement.rpt} message]
if {$placement_error} {
  puts "  $message"
}
verdict placement $placement_error "standard cells legal and clear of the macros"

# Hold every macro fixed, inside the core, on the grid and apart
set micron [$block getDbUnitsPerMicron]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid at ([expr {double($x) / $micron}], [expr {double($y) / $micron}])"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend faults "$name has orientation [$inst getOrient]"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
foreach fault $faults {
  puts "  $fault"
}
verdict macros [expr {[llength $faults] || ![llength $macros]}] "[llength $macros] macros, [llength $faults] faults"

# Find supply pins left off the grid nets
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $loose 0 9] {
  puts "  unconnected supply pin $pin"
}
verdict supply_pins [llength $loose] "[llength $loose] supply pins without a net"

# Check the grid with the flow's own script
set grid_error [catch {source $::env(PDN_CHECK)} message]
if {$grid_error} {
  puts "  $message"
}
verdict power_grid $grid_error "VDD and VSS shapes and macro pins joined"

puts "placed design check: $failures failed"
if {$failures} {
  exit 1
}
