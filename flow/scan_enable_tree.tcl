# Scan control trees

# Build a tree of eight loads a buffer from scan_en to every scan enable pin,
# and one from scan_mode to its muxes, and hold both against later repair.
# The timing-driven placer otherwise grows a chain-like scan_en tree of about
# 1,230 cells on the base with about five loads each. Loads are grouped along
# the Hilbert curve of the chain order, so each group lies close together.

# Remove the buffers behind a net, returning how many went
proc scan_enable_strip {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      continue
    }
    set next [$output getNet]
    if {$next ne "NULL"} {
      incr removed [scan_enable_strip $next]
      odb::dbNet_destroy $next
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  return $removed
}

proc scan_control_tree {port_name} {
  set block [ord::get_db_block]
  set most_loads 8
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 50 "port $port_name is missing or unconnected"
  }

  # Collect the enable pins behind the port and remove the buffers between
  set sinks {}
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output [$inst findITerm X]
      if {[string match sg13g2_buf_* [$master getName]] && $output ne "NULL"} {
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
        continue
      }
      if {[string match sg13g2_inv_* [$master getName]]} {
        utl::error FLW 51 "$port_name passes the inverter [$inst getName], so its loads cannot share one tree"
      }
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  set root_net [$port getNet]
  set removed [scan_enable_strip $root_net]
  if {![llength $sinks]} {
    utl::error FLW 52 "$port_name reaches no scan pin"
  }

  # Group the loads level by level, eight to a buffer
  set core [$block getCoreArea]
  set span [expr {max([$core dx], [$core dy])}]
  set side [expr {1 << 12}]
  set level 0
  set created 0
  set tree {}
  set loads [lmap iterm $sinks { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]
  while {[llength $loads] > 1} {
    incr level
    set keyed [lmap load $loads {
      lassign $load iterm x y
      set grid_x [expr {min($side - 1, max(0, ($x - [$core xMin]) * $side / $span))}]
      set grid_y [expr {min($side - 1, max(0, ($y - [$core yMin]) * $side / $span))}]
      list [scan_hilbert 12 $grid_x $grid_y] $load
    }]
    set keyed [lsort -integer -index 0 $keyed]
    set master [[ord::get_db] findMaster [lindex {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} [expr {min($level, 3) - 1}]]]
    set drivers {}
    for {set first 0} {$first < [llength $keyed]} {incr first $most_loads} {
      set group [lrange $keyed $first [expr {$first + $most_loads - 1}]]
      set index ${level}_[llength $drivers]
      set buffer [odb::dbInst_create $block $master ${port_name}_buffer_$index]
      set net [odb::dbNet_create $block ${port_name}_net_$index]
      [$buffer findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign [lindex $item 1] iterm x y
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend tree $buffer $net
      lappend drivers [list [$buffer findITerm A] $x $y]
      incr created
    }
    set loads $drivers
  }

  # Drive the root from the port, then hold the tree
  [lindex $loads 0 0] connect $root_net
  global_connect
  foreach object $tree {
    $object setDoNotTouch 1
  }
  puts "scan control tree of $port_name: [llength $sinks] pins, $created buffers on $level levels, $removed buffers removed"
}

# Build the trees of both scan controls
# scan_mode reaches only the two reset bypass muxes, but repair would chain
# about 16 buffers on its long wire to shield their select inputs.
scan_control_tree scan_en
scan_control_tree scan_mode
