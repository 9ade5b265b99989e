# Net queries of the ECO scripts

# Output pin that drives a net, or "" where a port or nothing drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Input pins on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Input port at the root of a clock net, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops of the block: cells with a clock pin and an output Q
proc block_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Centre of a cell in microns
proc cell_centre {inst} {
  set box [$inst getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# Cell of one side (hi or lo) of a revision bit's pair, or NULL
proc revision_cell {block bit side} {
  foreach name [list "u_ctrl.u_rev.g_bit\\\[$bit\\\].u_$side" "u_ctrl.u_rev.g_bit\[$bit\].u_$side"] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# Drive each revision bit from the cell of its pair that the file names (bit
# and hi or lo, one a line), and return the nets whose pins changed
# A cell of a pair that the database lacks is made, with its output net.
proc set_revision_bits {block bits_file} {
  set db [ord::get_db]
  set touched {}
  set file [open $bits_file]
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] bit side
    set nets [dict create]
    foreach {pair master port} {hi sg13g2_tiehi L_HI lo sg13g2_tielo L_LO} {
      set inst [revision_cell $block $bit $pair]
      if {$inst eq "NULL"} {
        set other [revision_cell $block $bit [expr {$pair eq "hi" ? "lo" : "hi"}]]
        if {$other eq "NULL"} {
          utl::error FLW 76 "revision bit $bit has no cell"
        }
        set name [regsub {u_(hi|lo)$} [$other getName] u_$pair]
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        puts "eco: revision cell $name made"
      }
      set iterm [$inst findITerm $port]
      if {[$iterm getNet] eq "NULL"} {
        set net_name [regsub {u_(hi|lo)$} [$inst getName] $pair]
        set net [odb::dbNet_create $block $net_name]
        if {$net eq "NULL"} {
          set net [$block findNet $net_name]
        }
        $iterm connect $net
      }
      dict set nets $pair [$iterm getNet]
    }
    set from [dict get $nets [expr {$side eq "hi" ? "lo" : "hi"}]]
    set to [dict get $nets $side]
    set loads [net_loads $from]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $to
    }
    if {[llength $loads] > 0} {
      lappend touched $from $to
      puts "eco: revision bit $bit moved to its $side cell, [llength $loads] loads"
    }
    if {[llength [net_loads $to]] == 0} {
      utl::error FLW 77 "revision bit $bit drives nothing"
    }
  }
  close $file
  return $touched
}

# Hold every start cell in place and return each one's placement status
# Fill cells stay free, so that those under a new cell can give way.
proc hold_start_cells {block} {
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $status
}

# Free the held cells and nets for the change and return the cells' names
proc free_held_cells {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend names [$inst getName]
      $inst setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  return $names
}

# Hold the named cells again, and list the start cells that the change
# removed, the cells that it added and the start cells' placement status
proc write_change_lists {block held_cells start_status} {
  foreach name $held_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  set removed_file [open $::env(RESULTS_DIR)/eco_removed.txt w]
  set removed 0
  dict for {name status} $start_status {
    if {[$block findInst $name] eq "NULL"} {
      puts $removed_file $name
      incr removed
    }
  }
  close $removed_file
  puts "eco: $removed start cells removed, listed in eco_removed.txt"
  set added_file [open $::env(RESULTS_DIR)/eco_added.txt w]
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      puts $added_file [$inst getName]
      incr added
    }
  }
  close $added_file
  puts "eco: $added cells added, listed in eco_added.txt"
  set status_file [open $::env(RESULTS_DIR)/eco_start_status.txt w]
  dict for {name status} $start_status {
    puts $status_file [list $name $status]
  }
  close $status_file
}

# Put groups of eight loads, in the order given, behind a buffer each, at the
# group's middle
proc buffer_groups {loads name} {
  set buffers 0
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name $name -net_name $name \
      -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
    incr buffers
  }
  return $buffers
}

# Report every signal net over the fanout limit of 8, and return their count
proc over_fanout {block} {
  set over 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [net_loads $net]] > 8} {
      puts "eco: [$net getName] has [llength [net_loads $net]] loads"
      incr over
    }
  }
  return $over
}
