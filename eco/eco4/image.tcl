# Picture of the ECO 4 layout with the spare cells that it takes marked

source [file join [file dirname [info script]] .. image.tcl]

# Mark each spare cell that the gate map takes, with its island's number
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set channel [open $::env(FIX_MAP)]
set in_gates 0
set marked 0
set islands [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "gate"} {
    set in_gates 1
    continue
  }
  if {!$in_gates} {
    continue
  }
  if {$line eq ""} {
    break
  }
  lassign $fields gate role island name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 68 "the layout has no cell $name"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  add_label -position [list $x $y] -anchor center -size 20 -color "#ff3030" "+"
  if {![dict exists $islands $island]} {
    add_label -position [list [expr {$x + 12 * $pixel}] $y] -anchor "bottom left" -size 16 -color "#ffff40" $island
    dict set islands $island 1
  }
  incr marked
}
close $channel

# Write the key and save the picture
add_label -position [list [expr {$x0 + 10 * $pixel}] $key_y] -anchor "top left" -size 16 \
  "$::env(TITLE), routed; red crosses mark the $marked spare cells that ECO 4 takes, numbered by island"
save_picture
