# Picture of an ECO's routed layout with its new cells marked

source [file join [file dirname [info script]] .. image.tcl]

# Mark every cell that the ECO added
set names [split [string trim [read [set channel [open $::env(ADDED)]]]] "\n"]
close $channel
set block [ord::get_db_block]
set marked 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 65 "the layout has no cell $name"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  add_label -position [list $x $y] -anchor center -size 20 -color "#ff3030" "+"
  incr marked
}

# Write the key and save the picture
add_label -position [list [expr {$x0 + 10 * $pixel}] $key_y] -anchor "top left" -size 16 \
  "$::env(TITLE), routed; red crosses mark the $marked cells that ECO 1 added"
save_picture
