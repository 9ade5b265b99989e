# Tie cell sharing

# Let one tie cell drive up to eight nearby pins. The floorplan gives every
# tied pin its own tie cell, and repair merges only a few of them again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {int(40 * $dbu)}]
set most_loads 8

proc tie_output {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 20 "tie cell [$tie getName] has no output"
}

set before 0
set removed 0
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend ties $inst
    }
  }
  incr before [llength $ties]

  # Gather the loads of each 40 um bin
  set bins {}
  foreach tie $ties {
    set net [[tie_output $tie] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [$tie getLocation] x y
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    dict lappend bins $key $tie
  }

  # Move the loads onto the first tie of each group of eight
  dict for {key group} $bins {
    set keeper ""
    set count 0
    foreach tie $group {
      set output [tie_output $tie]
      set net [$output getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
          lappend loads $iterm
        }
      }
      if {$keeper eq "" || $count + [llength $loads] > $most_loads} {
        set keeper $net
        set count [llength $loads]
        continue
      }
      foreach load $loads {
        $load disconnect
        $load connect $keeper
      }
      incr count [llength $loads]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

# Hold the shared tie cells and their nets
# The tree builder otherwise gives each SRAM pin its own tie cell again,
# about 1,960 cells on the base.
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    $inst setDoNotTouch 1
    [[tie_output $inst] getNet] setDoNotTouch 1
    incr held
  }
}

puts "tie sharing: $before tie cells, $removed removed, $held left and held"
