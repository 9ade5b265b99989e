# Scan chain stitching

set block [ord::get_db_block]
set link_chains {0 1 2 3 4 5 6}
set local_chains {7 8 9 10 11 12 13 14 15}

# Return the cell driving a net, or an empty string
proc scan_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_inputs {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Walk back through buffers and clock gates to an input port
proc scan_source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    set inputs [scan_inputs $inst]
    if {$clock ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Walk back through buffers to the first cell of another kind
proc scan_logic_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [scan_inputs $inst]
    if {[llength $inputs] != 1 || [$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_hilbert {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Remove a tie-off that no longer drives anything, with its own tie cell
proc scan_prune {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [scan_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] > 1} {
      break
    }
    set inst [$driver getInst]
    set inputs [scan_inputs $inst]
    if {[llength $inputs] > 1} {
      break
    }
    set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

# Judge which flops may start or end a chain
# An end must not drive an output port, since scan_out takes its Q net.
proc scan_start_ok {inst first_stages} {
  expr {![dict exists $first_stages $inst]}
}

proc scan_end_ok {inst first_stages} {
  set net [[$inst findITerm Q] getNet]
  expr {![dict exists $first_stages $inst] && ($net eq "NULL" || ![llength [$net getBTerms]])}
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm Q] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  utl::error FLW 30 "no scan flops to stitch"
}
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    utl::error FLW 31 "[$inst getName] already has its scan input connected"
  }
}

# Place the cells quickly if they have no place yet
# The flow skips this global placement when the floorplan has fixed every pin.
set unplaced 0
foreach inst $flops {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced} {
  puts "scan stitch: $unplaced flops unplaced, running a quick global placement"
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Sort the flops by clock domain
set domain {}
set members {lnk_clk {} loc_clk {}}
foreach inst $flops {
  set clock [scan_source_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {lnk_clk loc_clk}} {
    utl::error FLW 32 "[$inst getName] is clocked from '$clock', not from lnk_clk or loc_clk"
  }
  dict set domain $inst $clock
  dict lappend members $clock $inst
}

# Mark the synchronizer first stages
# A first stage is named meta (cdc_sync) or stages[0] (rst_sync), takes its D straight from the other domain,
# or loads a constant under an asynchronous reset from a port.
set first_stages {}
foreach inst $flops {
  set name [$inst getName]
  if {[regexp {(^|[./])meta(\\?\[|_|\$|\.|$)} $name] || [regexp {(^|[./])stages\\?\[0\\?\]} $name]} {
    dict set first_stages $inst 1
    continue
  }
  set driver [scan_logic_driver [[$inst findITerm D] getNet]]
  if {$driver eq ""} {
    continue
  }
  if {[dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $inst]} {
    dict set first_stages $inst 1
  }
  set reset [$inst findITerm RESET_B]
  if {[string match *tiehi* [[$driver getMaster] getName]] && $reset ne "NULL"
      && [scan_source_port [$reset getNet]] in {lnk_rst_n loc_rst_n}} {
    dict set first_stages $inst 1
  }
}
puts "scan stitch: [llength $flops] scan flops, [llength [dict get $members lnk_clk]] on lnk_clk,\
  [llength [dict get $members loc_clk]] on loc_clk, [dict size $first_stages] flops that receive a crossing"

# Warn when the flop counts call for another split of the chains
# The pins and the constraints fix seven link chains and nine local chains.
set chain_count [expr {[llength $link_chains] + [llength $local_chains]}]
set link_share [expr {round(double($chain_count) * [llength [dict get $members lnk_clk]] / [llength $flops])}]
if {$link_share != [llength $link_chains]} {
  utl::warn FLW 38 "the flop counts call for $link_share link chains, not [llength $link_chains]"
}

# Keep each first stage next to the flop it feeds
# The chain then runs from a first stage into its own second stage only, so the stitch adds no load to a first stage.
set follower {}
set followed {}
dict for {inst -} $first_stages {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} {
    continue
  }
  set next [[lindex $loads 0] getInst]
  if {[[[lindex $loads 0] getMTerm] getName] ne "D"} {
    continue
  }
  if {![dict exists $domain $next] || [dict get $domain $next] ne [dict get $domain $inst] || [dict exists $followed $next]} {
    continue
  }
  dict set follower $inst $next
  dict set followed $next 1
}
puts "scan stitch: [dict size $follower] of them feed a single second stage and stay beside it"

# Order each domain along a Hilbert curve over the core
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set span [expr {max([$core dx], [$core dy])}]
set order 12
set cells_per_side [expr {1 << $order}]
set units {}
foreach clock {lnk_clk loc_clk} {
  set keyed {}
  foreach inst [dict get $members $clock] {
    if {[dict exists $followed $inst]} {
      continue
    }
    set unit [list $inst]
    while {[dict exists $follower [lindex $unit end]]} {
      lappend unit [dict get $follower [lindex $unit end]]
    }
    lassign [scan_center $inst] x y
    set grid_x [expr {min($cells_per_side - 1, max(0, ($x - $core_x) * $cells_per_side / $span))}]
    set grid_y [expr {min($cells_per_side - 1, max(0, ($y - $core_y) * $cells_per_side / $span))}]
    lappend keyed [list [scan_hilbert $order $grid_x $grid_y] $unit]
  }
  dict set units $clock [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

# Cut each domain into chains of nearly equal length
set segments {}
foreach {clock indices} [list lnk_clk $link_chains loc_clk $local_chains] {
  set pending [dict get $units $clock]
  set total [llength [dict get $members $clock]]
  set taken 0
  set position 0
  foreach chain $indices {
    incr position
    set goal [expr {round(double($total) * $position / [llength $indices])}]
    set segment {}
    while {[llength $pending] && ($taken < $goal || ![llength $segment])} {
      set pending [lassign $pending unit]
      lappend segment $unit
      incr taken [llength $unit]
    }
    dict set segments $chain $segment
  }
}

# Start each chain at the end nearer its scan_in pin
dict for {chain segment} $segments {
  set pin [$block findBTerm "scan_in\[$chain\]"]
  if {$pin eq "NULL"} {
    utl::error FLW 35 "port scan_in\[$chain\] is missing"
  }
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [scan_center [lindex $segment 0 0]] x0 y0
  lassign [scan_center [lindex $segment end end]] x1 y1
  if {abs($x1 - $pin_x) + abs($y1 - $pin_y) < abs($x0 - $pin_x) + abs($y0 - $pin_y)} {
    dict set segments $chain [lreverse $segment]
  }
}

# Move the nearest fit unit to each end of a chain
set chains {}
dict for {chain segment} $segments {
  set fit [lsearch -exact [lmap unit $segment { scan_start_ok [lindex $unit 0] $first_stages }] 1]
  if {$fit < 0} {
    utl::error FLW 33 "chain $chain has no flop that may start it"
  }
  set segment [linsert [lreplace $segment $fit $fit] 0 [lindex $segment $fit]]

  set fits [lmap unit [lrange $segment 1 end] { scan_end_ok [lindex $unit end] $first_stages }]
  set fit [lsearch -exact [lreverse $fits] 1]
  if {$fit < 0} {
    utl::error FLW 34 "chain $chain has no flop that may end it"
  }
  set fit [expr {[llength $segment] - 1 - $fit}]
  set segment [linsert [lreplace $segment $fit $fit] end [lindex $segment $fit]]

  dict set chains $chain [concat {*}$segment]
}

# Connect the chains
set pruned 0
set wire 0
set dbu [$block getDbUnitsPerMicron]
dict for {chain flops_of_chain} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    utl::error FLW 36 "port scan_out\[$chain\] is missing"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  foreach inst $flops_of_chain {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $q connect $net
    }
    if {$previous ne ""} {
      lassign [scan_center $previous] x0 y0
      lassign [scan_center $inst] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }

  # Replace the tie-off of scan_out by the last flop
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  incr pruned [scan_prune $tie_net]
}

# Report the chains
set report ""
if {[info exists ::env(REPORTS_DIR)]} {
  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $report "chain clock length first last"
}
dict for {chain flops_of_chain} [lsort -integer -stride 2 -index 0 $chains] {
  set clock [dict get $domain [lindex $flops_of_chain 0]]
  set first [[lindex $flops_of_chain 0] getName]
  set last [[lindex $flops_of_chain end] getName]
  puts [format "scan stitch: chain %2d %s %4d flops, %s to %s" $chain $clock [llength $flops_of_chain] $first $last]
  if {$report ne ""} {
    puts $report "$chain $clock [llength $flops_of_chain] $first $last"
  }
}
if {$report ne ""} {
  close $report
}
set stitched [llength [concat {*}[dict values $chains]]]
if {$stitched != [llength $flops]} {
  utl::error FLW 37 "stitched $stitched of [llength $flops] scan flops"
}
puts [format "scan stitch: %d flops on %d chains, %.0f um of flop-to-flop distance, %d tie-off cells removed" \
  $stitched [dict size $chains] [expr {double($wire) / $dbu}] $pruned]

# Build the scan enable tree over the stitched flops
source [file join $::env(FLOW_DIR) scan_enable_tree.tcl]
