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
