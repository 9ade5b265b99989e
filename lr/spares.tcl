# Spare islands and revision cells

set spare_dir [file dirname [file normalize [info script]]]
source [file join $spare_dir .. eco nets.tcl]
source [file join $spare_dir .. eco eco2 place.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

# Stop on a database that has its spares already
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 100 "[$inst getName] is in the database before the spares are made"
  }
}

# Buffer every input port that still meets logic
# Port buffering left ulk_rd_ready of the final revision on an AND2, so the
# port had no buffer, which the port rule of sign-off refuses. The buffer is
# held, because timing repair may remove a buffer put in by hand.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare {}
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare $iterm
    }
  }
  if {[llength $bare] == 0} {
    continue
  }
  set load [lindex $bare 0]
  lassign [[$load getInst] getLocation] x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets [$net getName]] \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  puts "spares: input [$bterm getName] met [llength $bare] cells with no buffer, now buffered by [get_full_name $buffer]"
  incr port_buffers
}
if {$port_buffers > 0} {
  detailed_placement
}

# Read the loads of each revision bit from the synthesized netlist
# The floorplan stage removes the unused cell of each pair as dead logic and
# gives the used cell's load a tie cell of its own, which tie sharing then
# groups with other tied pins. The pairs are therefore made again here.
set revision_file $results/spare_revision.tsv
puts [exec python3 [file join $spare_dir spares_revision.py] $results/1_2_yosys.v -o $revision_file 2>@1]
set revision_side [dict create]
set revision_loads [dict create]
set channel [open $revision_file]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] bit side name pin
  dict set revision_side $bit $side
  dict lappend revision_loads $bit [list $name $pin]
}
close $channel

# Find a cell by its netlist name
proc netlist_inst {block name} {
  foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# Make each pair and move its bit's loads onto the cell that the netlist names
set tie_masters {hi {sg13g2_tiehi L_HI} lo {sg13g2_tielo L_LO}}
set pairs [dict create]
set emptied_ties 0
dict for {bit loads} $revision_loads {
  set side [dict get $revision_side $bit]
  set cells {}
  foreach pair {hi lo} {
    lassign [dict get $tie_masters $pair] master port
    set inst [revision_cell $block $bit $pair]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block [$db findMaster $master] "u_ctrl.u_rev.g_bit\\\[$bit\\\].u_$pair"]
    }
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $port]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block "u_ctrl.u_rev.g_bit\\\[$bit\\\].$pair"]
    }
    dict set cells $pair $inst
  }
  lassign [dict get $tie_masters $side] master port
  set bit_net [[[dict get $cells $side] findITerm $port] getNet]
  $bit_net setDoNotTouch 0
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load name pin
    set inst [netlist_inst $block $name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL"} {
      utl::error FLW 101 "revision bit $bit: load $name/$pin is not in the database"
    }
    set old_net [$iterm getNet]
    if {$old_net ne $bit_net} {
      set driver [expr {$old_net eq "NULL" ? "" : [net_driver $old_net]}]
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $master} {
        utl::error FLW 102 "revision bit $bit: load $name/$pin is not tied $side"
      }

      # Release the shared tie for the move, and remove it if the bit was
      # its last load
      set held [$old_net isDoNotTouch]
      $old_net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $bit_net
      if {[llength [net_loads $old_net]] == 0} {
        [$driver getInst] setDoNotTouch 0
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old_net
        incr emptied_ties
      } else {
        $old_net setDoNotTouch $held
      }
    }
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set pairs $bit [list [dict get $cells hi] [dict get $cells lo] \
    [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}
puts "spares: [dict size $pairs] revision pairs made, $emptied_ties tie cells left without a load removed"

# Take the sites of every placed cell and blockage
read_rows $block {}

# Place each pair side by side at its loads, and hold it
dict for {bit pair} $pairs {
  lassign $pair high low x y
  $high setPlacementStatus PLACED
  $low setPlacementStatus PLACED
  place_near $high $x $y $low
  foreach {side inst} [list hi $high lo $low] {
    lassign [dict get $tie_masters $side] master port
    $inst setDoNotTouch 1
    [[$inst findITerm $port] getNet] setDoNotTouch 1
  }
  lassign [$high getLocation] high_x high_y
  puts [format "spares: revision bit %d at (%.2f, %.2f) um, %.1f um from the middle of its loads, driven by its %s cell" $bit \
    [expr {$high_x / double($micron)}] [expr {$high_y / double($micron)}] \
    [expr {(abs($high_x - $x) + abs($high_y - $y)) / double($micron)}] [dict get $revision_side $bit]]
}

# Write each register's centre and clock
set registers_file $results/spare_registers.tsv
set out [open $registers_file w]
set registers {}
foreach inst [block_flops $block] {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [cell_centre $inst] x y
  puts $out [format "%s %.3f %.3f %s" [$inst getName] $x $y [expr {$clock eq "" ? "none" : $clock}]]
  lappend registers [list $clock $x $y]
}
close $out
puts "spares: [llength $registers] registers written to $registers_file"

# Choose the islands
# The cover reaches 130 um, not release 1.3's 150, because on this die a
# spare flop can land up to 75 um from its island's centre where the logic
# is dense, and the plan bounds the placed reach at 200 um. Places of the two
# clocks are not joined, since a joined centre can then lie beyond the cover
# of both places' registers.
set islands_file $results/spare_islands.tsv
puts [exec python3 [file join $spare_dir .. eco eco2 islands.py] $registers_file --reach 130 --join 0 \
  -o $islands_file 2>@1]

# Make and place the islands
# Every input is tied, eight pins to a tie cell, the spare flops' clock pins
# too, so that no spare flop is a clock sink. The gates and ties are held,
# because repair may size or remove cells that were put in by hand. The
# flops stay free, since the tree builder stops on a held flop.
set small_gates {inv sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1}
set larger_gates {aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 buf8 sg13g2_buf_8}
set inventory [open $results/spare_cells.tsv w]
set islands [open $islands_file]
set spare_count 0
set tie_count 0
set spare_flops {}
set strong_buffers {}
while {[gets $islands line] >= 0} {
  lassign [split $line "\t"] number x_um y_um clocks full region
  set x [expr {round($x_um * $micron)}]
  set y [expr {round($y_um * $micron)}]
  set cells {}
  foreach clock [split $clocks ,] {
    lappend cells [list ff_[string range $clock 0 2] sg13g2_sdfrbpq_1]
  }
  lappend cells {*}[lmap {kind master} $small_gates { list $kind $master }]
  if {$full} {
    lappend cells {*}[lmap {kind master} $larger_gates { list $kind $master }]
  }

  # Place the island's cells and gather their inputs
  set low_pins {}
  set high_pins {}
  set held {}
  foreach cell $cells {
    lassign $cell kind master
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${number}_$kind]
    place_near $inst $x $y
    if {[string match ff_* $kind]} {
      lappend spare_flops [list [string range $kind 3 end]_clk {*}[cell_centre $inst]]
    } else {
      lappend held $inst
    }
    if {$kind eq "buf8"} {
      lappend strong_buffers [cell_centre $inst]
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
    puts $inventory [join [list [$inst getName] $master $number $region $x_um $y_um] "\t"]
    incr spare_count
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
      $net setDoNotTouch 1
      lappend held $tie
      puts $inventory [join [list $name $master $number $region $x_um $y_um] "\t"]
      incr tie_count
    }
  }

  # Hold the gates and ties once they are wired
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}
close $islands
close $inventory
puts "spares: $spare_count spare cells and $tie_count tie cells placed, listed in $results/spare_cells.tsv"

# Measure the reach to the nearest spare flop of each register's clock
set reach_limit 200.0
set far 0
foreach clock {lnk_clk loc_clk} {
  set worst 0.0
  foreach register $registers {
    lassign $register register_clock x y
    if {$register_clock ne $clock} {
      continue
    }
    set nearest 1e9
    foreach flop $spare_flops {
      lassign $flop flop_clock flop_x flop_y
      if {$flop_clock eq $clock} {
        set nearest [expr {min($nearest, abs($flop_x - $x) + abs($flop_y - $y))}]
      }
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $reach_limit} {
      incr far
    }
  }
  puts [format "spares: farthest %s register from a spare flop of its clock %.1f um" $clock $worst]
}
if {$far > 0} {
  utl::error FLW 103 "$far registers lie beyond $reach_limit um of a spare flop of their clock"
}

# Measure the reach to the nearest strong buffer
set worst 0.0
foreach register $registers {
  lassign $register clock x y
  set nearest 1e9
  foreach place $strong_buffers {
    lassign $place buffer_x buffer_y
    set nearest [expr {min($nearest, abs($buffer_x - $x) + abs($buffer_y - $y))}]
  }
  set worst [expr {max($worst, $nearest)}]
}
puts [format "spares: farthest register from a strong buffer %.1f um" $worst]

# Check that the placement is still legal
check_placement -verbose
puts "spares: placement legal"
