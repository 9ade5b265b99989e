# Fan-in cones of the patched netlist, copied into the database

# Flop of the database by its name in the netlist
# Synthesis names a flop after its register and its kind, so a flop whose
# kind changed has another suffix there.
proc database_flop {block name} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  set base [regsub {\$_\w+$} $name ""]
  foreach candidate [list $base [string map {[ \\[ ] \\]} $base]] {
    foreach inst [$block getInsts] {
      if {[regsub {\$_\w+$} [$inst getName] ""] eq $candidate && [$inst findITerm CLK] ne "NULL"} {
        return $inst
      }
    }
  }
  utl::error FLW 80 "the database has no flop $name"
}

# Net of the database for a net that enters the cones
proc entering_net {block net_name kind fields} {
  switch $kind {
    pin {
      lassign $fields name pin
      set net [[[database_flop $block $name] findITerm $pin] getNet]
    }
    port {
      set port [$block findBTerm $net_name]
      if {$port eq "NULL"} {
        utl::error FLW 83 "the database has no port $net_name"
      }
      set net [$port getNet]
      set loads [net_loads $net]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm X] getNet]
        }
      }
    }
    default {
      utl::error FLW 81 "a net of kind $kind enters the cones"
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 82 "no net of the database for $kind $fields"
  }
  return $net
}

# Copy the cones of the file that cones.py writes, put the register pins on
# them, and take out the old logic that no longer has a load
proc take_cones {block cones_file} {
  set db [ord::get_db]
  set nets [dict create]
  set registers {}
  set cells {}
  set file [open $cones_file]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
      input {
        dict set nets [lindex $fields 1] [entering_net $block [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end]]
      }
      register {
        lappend registers [lrange $fields 1 end]
      }
      cell {
        lappend cells [lrange $fields 1 end]
      }
    }
  }
  close $file

  # Make the cells and their inner nets
  set made {}
  set index 0
  foreach cell $cells {
    set pins [lassign $cell name master]
    set kept [regexp {^u_ctrl\.u_rev\.} $name]
    set inst_name [expr {$kept ? [string map {[ \\[ ] \\]} $name] : "eco2_cone_$index"}]
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    incr index
    foreach pin $pins {
      lassign [split $pin =] port net_name
      if {![dict exists $nets $net_name]} {
        set net_text [expr {[regexp {^u_ctrl\.u_rev\.} [string trimleft $net_name \\]] ? \
          [string map {[ \\[ ] \\]} [string trim [string trimleft $net_name \\]]] : "eco2_cone_net_[dict size $nets]"}]
        dict set nets $net_name [odb::dbNet_create $block $net_text]
      }
      [$inst findITerm $port] connect [dict get $nets $net_name]
    }
    lappend made $inst
  }

  # Put each register pin on its new cone, and note the old drivers
  set old {}
  foreach register $registers {
    lassign $register name pin net_name
    set iterm [[database_flop $block $name] findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $net_name]
    if {$old_net ne "NULL"} {
      lappend old [$old_net getName]
    }
  }

  # Take out the old logic that lost its last load, back to registers
  set removed 0
  while {[llength $old]} {
    set net [$block findNet [lindex $old 0]]
    set old [lrange $old 1 end]
    if {$net eq "NULL" || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }

  # Start each new cell at the middle of the cells that it connects to
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $made {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && ([$neighbour isPlaced] || $pass > 0)} {
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  puts "eco: [llength $made] cells of the cones made for [llength $registers] register pins, $removed old cells taken out"
  return $made
}

# Keep the fanout limit of 8 on the nets that the cones load
# The new loads of a net over the limit go behind buffers, eight to one.
proc split_cone_loads {made} {
  set cone [dict create]
  foreach inst $made {
    dict set cone [$inst getName] 1
  }
  set nets [dict create]
  foreach inst $made {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  set buffers 0
  dict for {name net} $nets {
    set loads [net_loads $net]
    if {[llength $loads] <= 8} {
      continue
    }
    set new_loads {}
    set old_loads {}
    foreach iterm $loads {
      if {[dict exists $cone [[$iterm getInst] getName]]} {
        lappend new_loads $iterm
      } else {
        lappend old_loads $iterm
      }
    }

    # Move old loads too where the old ones alone fill the net
    while {[llength $old_loads] + (([llength $new_loads] + 7) / 8) > 8} {
      lappend new_loads [lindex $old_loads end]
      set old_loads [lrange $old_loads 0 end-1]
    }
    incr buffers [buffer_groups $new_loads eco2_fanout]
    puts "eco: $name had [llength $loads] loads, [llength $new_loads] of them now behind buffers"
  }
  return $buffers
}
