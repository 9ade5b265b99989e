# Placement of new cells in the free sites of a routed database

# Sites of every row, with the ranges that cells other than fill take
# Fill counts as free, and the sites under a placement blockage or in a box
# of the list avoid (microns) count as taken.
proc read_rows {block avoid} {
  set ::place_rows {}
  set ::place_row_at [dict create]
  set ::place_fill [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set index [llength $::place_rows]
    lappend ::place_rows [dict create x $x y $y width [$site getWidth] height [$site getHeight] \
      count [$row getSiteCount] orient [$row getOrient] taken {}]
    dict lappend ::place_row_at $y $index
  }
  set ::place_row_ys [lsort -integer [dict keys $::place_row_at]]
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict lappend ::place_fill [$box yMin] $inst
      continue
    }
    foreach index [rows_across [$box yMin] [$box yMax]] {
      dict lappend taken $index [row_sites $index [$box xMin] [$box xMax]]
    }
  }
  set micron [$block getDbUnitsPerMicron]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $avoid {
    lappend boxes [lmap value $box { expr {round($value * $micron)} }]
  }
  foreach box $boxes {
    lassign $box xl yl xh yh
    foreach index [rows_across $yl $yh] {
      dict lappend taken $index [row_sites $index $xl $xh]
    }
  }
  dict for {index ranges} $taken {
    set row [lindex $::place_rows $index]
    dict set row taken [merge_ranges $ranges]
    lset ::place_rows $index $row
  }
}

# Rows that a span of y crosses
proc rows_across {yl yh} {
  set indices {}
  set position [expr {max([lsearch -bisect -integer $::place_row_ys $yl], 0)}]
  foreach y [lrange $::place_row_ys $position end] {
    if {$y >= $yh} {
      break
    }
    set index [lindex [dict get $::place_row_at $y] 0]
    if {$y + [dict get [lindex $::place_rows $index] height] > $yl} {
      lappend indices {*}[dict get $::place_row_at $y]
    }
  }
  return $indices
}

# Sites of a row that a span of x covers, as {first end}
proc row_sites {index xl xh} {
  set row [lindex $::place_rows $index]
  set first [expr {int(floor(double($xl - [dict get $row x]) / [dict get $row width]))}]
  set end [expr {int(ceil(double($xh - [dict get $row x]) / [dict get $row width]))}]
  list [expr {max($first, 0)}] [expr {min($end, [dict get $row count])}]
}

# Sorted and joined ranges
proc merge_ranges {ranges} {
  set merged {}
  foreach range [lsort -integer -index 0 $ranges] {
    lassign $range first end
    if {$end <= $first} {
      continue
    }
    if {[llength $merged] && $first <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($end, [lindex $merged end 1])}]
    } else {
      lappend merged [list $first $end]
    }
  }
  return $merged
}

# Place a cell on the free sites nearest to a point (database units), with
# room for a partner cell at its right, take out the fill under both, and
# hold them there
proc place_near {inst x y {partner ""}} {
  set block [ord::get_db_block]
  set best ""
  set best_cost 1e18
  foreach row_y [lsort -command [list apply {{y a b} { expr {abs($a - $y) - abs($b - $y)} }} $y] $::place_row_ys] {
    if {abs($row_y - $y) >= $best_cost} {
      break
    }
    foreach index [dict get $::place_row_at $row_y] {
      set row [lindex $::place_rows $index]
      set cell_width [[$inst getMaster] getWidth]
      if {$partner ne ""} {
        incr cell_width [[$partner getMaster] getWidth]
      }
      set width [expr {int(ceil(double($cell_width) / [dict get $row width]))}]
      set target [expr {int(round(double($x - [dict get $row x]) / [dict get $row width]))}]
      set start 0
      foreach range [concat [dict get $row taken] [list [list [dict get $row count] [dict get $row count]]]] {
        lassign $range first end
        if {$first - $start >= $width} {
          set site [expr {min(max($target, $start), $first - $width)}]
          set cost [expr {abs($row_y - $y) + abs([dict get $row x] + $site * [dict get $row width] - $x)}]
          if {$cost < $best_cost} {
            set best [list $index $site $width]
            set best_cost $cost
          }
        }
        set start [expr {max($start, $end)}]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 70 "no free sites for [$inst getName]"
  }
  lassign $best index site width
  set row [lindex $::place_rows $index]
  set left [expr {[dict get $row x] + $site * [dict get $row width]}]
  set right [expr {$left + $width * [dict get $row width]}]

  # Take out the fill under the new cell
  set kept {}
  set row_y [dict get $row y]
  foreach fill [expr {[dict exists $::place_fill $row_y] ? [dict get $::place_fill $row_y] : {}}] {
    set box [$fill getBBox]
    if {[$box xMin] < $right && [$box xMax] > $left} {
      odb::dbInst_destroy $fill
      incr ::place_fill_removed
    } else {
      lappend kept $fill
    }
  }
  dict set ::place_fill $row_y $kept
  dict set row taken [merge_ranges [concat [dict get $row taken] [list [list $site [expr {$site + $width}]]]]]
  lset ::place_rows $index $row
  $inst setOrient [dict get $row orient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus LOCKED
  if {$partner ne ""} {
    $partner setOrient [dict get $row orient]
    $partner setLocation [expr {$left + [[$inst getMaster] getWidth]}] $row_y
    $partner setPlacementStatus LOCKED
  }
  return $best_cost
}
set ::place_fill_removed 0
