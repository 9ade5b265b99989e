# ECO netlist, placement and global routes

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]
source $::env(ECO_TOOL_TCL)
source [file join [file dirname [info script]] .. nets.tcl]

# Hold every start cell in place
set start_status [hold_start_cells $block]
puts "eco: [dict size $start_status] start cells held in place"

# Cells that the change brought, fill aside
proc added_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_status [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend cells $inst
    }
  }
  return $cells
}

# Signal nets on the pins of some cells
proc signal_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict values $nets
}

# Free the held tie cells for the change and hold them again after it
set held_cells [free_held_cells $block]

# Take the patched netlist
eco_take_netlist $::env(ECO_TARGET)
orfs_write_db $::env(RESULTS_DIR)/eco_1_netlist.odb

# Nets of one buffer tree: climb through buffers to the root, then take every
# net below it
proc tree_nets {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# Move a new load off a full net of a buffer tree to the nearest net of the
# same tree that has room, so that the tree keeps its fanout limit of 8
proc move_to_room {iterm {reach 0}} {
  set net [$iterm getNet]
  if {[llength [net_loads $net]] <= 8} {
    return ""
  }
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 1e18
  foreach candidate [tree_nets $net] {
    if {$candidate eq $net || [llength [net_loads $candidate]] >= 8} {
      continue
    }
    set driver [net_driver $candidate]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$reach > 0 && $best_distance > $reach * 1000} {
    return ""
  }
  if {$best eq ""} {
    utl::error FLW 60 "no net of the tree of [$net getName] has room for [[$iterm getInst] getName]"
  }
  $iterm disconnect
  $iterm connect $best
  return [format "%s/%s from %s to %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Give a new load its own buffer on the parent net of its full leaf net
# The scan enable tree is built with eight loads on nearly every leaf, so a
# nearby leaf seldom has room; its parent net often has.
proc add_leaf {iterm} {
  set net [$iterm getNet]
  set block [ord::get_db_block]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 64 "no buffer of the tree of [[$iterm getNet] getName] has room for [[$iterm getInst] getName]"
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[llength [net_loads $parent]] < 8} {
      break
    }
    set net $parent
  }
  set index 0
  while {[$block findInst "eco_leaf_$index"] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "eco_leaf_$index"]
  set leaf [odb::dbNet_create $block "eco_leaf_net_$index"]
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $leaf
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $leaf
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName] to eco_leaf_$index on [$parent getName]"
}

# Put the new flops' clock, reset and scan enable pins on trees with room
set new_cells [added_cells]
puts "eco: [llength $new_cells] new cells"
foreach inst $new_cells {
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  foreach pin {CLK RESET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set moved [move_to_room $iterm]
      if {$moved ne ""} {
        puts "eco: moved $moved"
      }
    }
  }
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL" && [llength [net_loads [$iterm getNet]]] > 8} {
    set moved [move_to_room $iterm 100]
    if {$moved eq ""} {
      set moved [add_leaf $iterm]
    }
    puts "eco: moved $moved"
  }
}

# Keep the new loads of a start cell's net off that net's wire
# A start net that gains far loads gets a buffer beside its driver for them,
# so that its own paths see one more pin instead of the new wire.
proc isolate_far_loads {net new_names} {
  set driver [net_driver $net]
  if {$driver eq "" || [dict exists $new_names [[$driver getInst] getName]]} {
    return 0
  }
  lassign [[$driver getInst] getLocation] x y
  set far {}
  set start_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![dict exists $new_names [$inst getName]]} {
      incr start_loads
      continue
    }
    lassign [$inst getLocation] lx ly
    if {abs($lx - $x) + abs($ly - $y) > 60000 && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE SCD}} {
      lappend far [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$start_loads == 0 || [llength $far] == 0} {
    return 0
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $far -buffer_name eco_isolate -net_name eco_isolate \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  return 1
}

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set isolated 0
foreach net [signal_nets $new_cells] {
  incr isolated [isolate_far_loads $net $new_names]
}
puts "eco: $isolated start nets give their far new loads a buffer"

# Split the loads of every net over the fanout limit that the change made
# Loads are grouped by place, eight to a buffer.
proc split_loads {net} {
  set loads [lsort -command {apply {{a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by ? 1 : 0))}
  }}} [net_loads $net]]
  buffer_groups $loads eco_fanout
}

set split 0
foreach net [signal_nets [added_cells]] {
  set loads [llength [net_loads $net]]
  if {$loads > 8} {
    set buffers [split_loads $net]
    puts "eco: [$net getName] had $loads loads, now $buffers buffers"
    incr split $buffers
  }
}
puts "eco: $split fanout buffers"

# Drive the new logic's long nets through a buffer
# The new gates sit near their inputs, and a gate of the smallest size can't
# drive a wire of several hundred microns to loads that are start cells far
# apart within the slew limit.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}
}

set strengthened 0
foreach inst [added_cells] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst findITerm CLK] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [net_span $net] <= 200} {
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name eco_drive -net_name eco_drive \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    puts [format "eco: %s drives %s over %.0f um through a buffer" [$inst getName] [$net getName] [net_span $net]]
    incr strengthened
  }
}
puts "eco: $strengthened long nets of new gates get a buffer"

# Place the changed cells and route the changed nets globally
eco_follow

# Hold the tie cells again, and note the start cells' placement status
write_change_lists $block $held_cells $start_status
orfs_write_db $::env(RESULTS_DIR)/eco_2_grt.odb

# Report every net still over the fanout limit
set over [over_fanout $block]
if {$over > 0} {
  utl::error FLW 61 "$over nets have more than eight loads after the change"
}
