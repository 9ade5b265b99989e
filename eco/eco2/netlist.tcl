# ECO 2 netlist, revision cells, spare islands and global routes

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(ECO_TOOL_TCL)
source [file join [file dirname [info script]] .. nets.tcl]
source [file join [file dirname [info script]] place.tcl]

# Hold every start cell in place
set start_status [hold_start_cells $block]
puts "eco: [dict size $start_status] start cells held in place"

# Free the held tie cells and nets for the change
set held_cells [free_held_cells $block]

# Copy the patched netlist's cones of the registers that read the revision cells
# The patched netlist has the function of the database, so a netlist update
# would keep the old logic and bring in no revision cell.
source [file join [file dirname [info script]] cones.tcl]
set cone_cells [take_cones $block $::env(CONES)]
set_revision_bits $block $::env(REVISION_BITS)
puts "eco: [split_cone_loads $cone_cells] buffers keep the fanout limit on nets that the cones load"
orfs_write_db $::env(RESULTS_DIR)/eco_1_netlist.odb

# Free sites, away from the gcells that ECO 1 left over capacity
# Each box grows by one gcell on every side.
set avoid {}
set report [open $::env(ECO1_CONGESTION)]
while {[gets $report line] >= 0} {
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> xl yl xh yh]} {
    set gcell [expr {$xh - $xl}]
    lappend avoid [list [expr {$xl - $gcell}] [expr {$yl - $gcell}] [expr {$xh + $gcell}] [expr {$yh + $gcell}]]
  }
}
close $report
puts "eco: [llength $avoid] gcells of ECO 1 over capacity kept free of new cells"
read_rows $block $avoid

# Place each pair of revision cells side by side at the loads of its bit
set pairs 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ctrl\.u_rev\.g_bit\\?\[(\d+)\\?\]\.u_hi$} [$inst getName] -> bit]} {
    continue
  }
  set low [$block findInst [string map {u_hi u_lo} [$inst getName]]]
  if {$low eq "NULL"} {
    utl::error FLW 71 "revision bit $bit has no tie-low cell"
  }
  set loads [concat [net_loads [[$inst findITerm L_HI] getNet]] [net_loads [[$low findITerm L_LO] getNet]]]
  if {[llength $loads] == 0} {
    utl::error FLW 72 "revision bit $bit drives nothing"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  place_near $inst $x $y $low
  lassign [$inst getLocation] hx hy
  lassign [$low getLocation] lx ly
  puts [format "eco: revision bit %s at (%.2f, %.2f) and (%.2f, %.2f), %d loads" $bit \
    [expr {$hx / double($micron)}] [expr {$hy / double($micron)}] [expr {$lx / double($micron)}] \
    [expr {$ly / double($micron)}] [llength $loads]]
  incr pairs
}
if {$pairs != 8} {
  utl::error FLW 73 "$pairs pairs of revision cells, expected 8"
}

# Spare islands
# Every spare input is tied, eight pins to a tie cell, the spare flops' clock
# pins too. A clock leaf costs load and skew: with spare flops on leaves the
# first layout broke the skew limit.
set spare_gates {inv sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1}
set larger_gates {aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 buf8 sg13g2_buf_8}
set db [ord::get_db]
set inventory [open $::env(RESULTS_DIR)/eco_spares.tsv w]
set islands [open $::env(ISLANDS)]
set spare_count 0
set tie_count 0
while {[gets $islands line] >= 0} {
  lassign [split $line "\t"] number x_um y_um clocks full region
  set x [expr {round($x_um * $micron)}]
  set y [expr {round($y_um * $micron)}]
  set cells {}
  foreach clock [split $clocks ,] {
    lappend cells [list ff_[string range $clock 0 2] sg13g2_sdfrbpq_1]
  }
  foreach {kind master} $spare_gates {
    lappend cells [list $kind $master]
  }
  if {$full} {
    foreach {kind master} $larger_gates {
      lappend cells [list $kind $master]
    }
  }

  # Create and place the island's cells
  set low_pins {}
  set high_pins {}
  foreach cell $cells {
    lassign $cell kind master
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${number}_$kind]
    place_near $inst $x $y
    incr spare_count
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        RESET_B {
          lappend high_pins $iterm
        }
        default {
          lappend low_pins $iterm
        }
      }
    }
    puts $inventory [join [list [$inst getName] $master $number $region $x_um $y_um] "\t"]
  }

  # Tie the inputs, eight to a tie cell
  foreach {level master port pins} [list lo sg13g2_tielo L_LO $low_pins hi sg13g2_tiehi L_HI $high_pins] {
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set name spare_${number}_tie$level[expr {$first / 8}]
      set tie [odb::dbInst_create $block [$db findMaster $master] $name]
      set net [odb::dbNet_create $block spare_${number}_$level[expr {$first / 8}]]
      place_near $tie $x $y
      [$tie findITerm $port] connect $net
      foreach iterm [lrange $pins $first [expr {$first + 7}]] {
        $iterm connect $net
      }
      $tie setDoNotTouch 1
      puts $inventory [join [list $name $master $number $region $x_um $y_um] "\t"]
      incr tie_count
    }
  }
}
close $islands
close $inventory
puts [format "eco: %d spare cells and %d tie cells in the islands, %d fill cells taken out" \
  $spare_count $tie_count $::place_fill_removed]

# Place the netlist's changed cells and route the changed nets globally
eco_follow

# Pad the hold paths of the change that are short
# The global routes' estimate reads hold up to 0.1 ns worse than the routed
# layout, so ends under 0.05 ns get a delay cell.
estimate_parasitics -global_routing
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max 0.05] {
  lappend ends [get_full_name [get_property $path endpoint]]
}
set ends [lsort -unique $ends]
if {[llength $ends]} {
  eco_open
  foreach end $ends {
    set inst [[sta::sta_to_db_pin [get_pins $end]] getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $end] -buffer_name eco2_hold -net_name eco2_hold \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  }
  eco_follow
}
puts "eco: [llength $ends] hold ends padded with a delay cell"

# Hold the tie cells again, and note the start cells' placement status
write_change_lists $block $held_cells $start_status
orfs_write_db $::env(RESULTS_DIR)/eco_2_grt.odb

# Report every net over the fanout limit
set over [over_fanout $block]
if {$over > 0} {
  utl::error FLW 75 "$over nets have more than eight loads after the change"
}
