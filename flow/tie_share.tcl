# Tie cell sharing

# Gather the tied pins of each polarity and split them into compact groups of
# at most eight, the fanout limit of the library. Each group gets one tie
# cell at its median, so a tie serves exactly eight pins wherever it can.
set block [ord::get_db_block]
set ::most_loads 8

proc tie_output {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 20 "tie cell [$tie getName] has no output"
}

# Split points {x y iterm} into groups of at most eight
# Each cut falls on a multiple of eight along the longer side, so the groups
# number exactly ceil(n / 8) and stay near one another.
proc tie_groups {points} {
  set count [llength $points]
  if {$count <= $::most_loads} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {($count + $::most_loads - 1) / $::most_loads}]
  set cut [expr {($groups / 2) * $::most_loads}]
  return [concat [tie_groups [lrange $sorted 0 [expr {$cut - 1}]]] [tie_groups [lrange $sorted $cut end]]]
}

set before 0
set after 0
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  # Collect the ties and their loads, leaving ties on ports alone
  set ties {}
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    incr before
    set net [[tie_output $inst] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      incr after
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend points [list $x $y $iterm]
      }
    }
  }

  # Move each group onto one tie at its median, and remove the spare ties
  set index 0
  set groups [tie_groups $points]
  if {[llength $groups] > [llength $ties]} {
    utl::error FLW 21 "$master_name: [llength $groups] groups for [llength $ties] tie cells"
  }
  foreach group $groups {
    set tie [lindex $ties $index]
    incr index
    set net [[tie_output $tie] getNet]
    foreach point $group {
      set iterm [lindex $point 2]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set xs [lsort -integer [lmap point $group { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $group { lindex $point 1 }]]
    set middle [expr {[llength $group] / 2}]
    $tie setLocation [lindex $xs $middle] [lindex $ys $middle]
    $tie setPlacementStatus PLACED
  }
  foreach tie [lrange $ties $index end] {
    set net [[tie_output $tie] getNet]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr after $index
}

# Hold the shared tie cells and their nets
# The tree builder otherwise gives each SRAM pin its own tie cell again,
# about 1,960 cells on the base.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    $inst setDoNotTouch 1
    [[tie_output $inst] getNet] setDoNotTouch 1
  }
}

puts "tie sharing: $before tie cells, [expr {$before - $after}] removed, $after left and held"
