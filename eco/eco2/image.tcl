# Picture of the ECO 2 layout with its spare islands marked

source [file join [file dirname [info script]] .. image.tcl]

# Mark each island at its spare flop, coloured by region, and the revision cells
set colours {link "#ff3030" write "#ff9000" control "#30c030" read "#3070ff" lanes "#c040ff"}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set islands [dict create]
set channel [open $::env(SPARES)]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name master island region
  if {![string match *_ff_* $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 67 "the layout has no cell $name"
  }
  set box [$inst getBBox]
  add_label -position [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]] \
    -anchor center -size 22 -color [dict get $colours $region] "\u25cf"
  dict set islands $island 1
}
close $channel
foreach inst [$block getInsts] {
  if {[string match u_ctrl.u_rev.* [$inst getName]]} {
    set box [$inst getBBox]
    set revision_x [expr {[$box xMin] / double($micron)}]
    set revision_y [expr {[$box yMin] / double($micron)}]
  }
}
add_label -position [list $revision_x $revision_y] -anchor "bottom left" -size 18 -color "#ffffff" "\u25c6 revision cells"

# Write the key and save the picture
add_label -position [list [expr {$x0 + 10 * $pixel}] $key_y] -anchor "top left" -size 16 \
  "$::env(TITLE), routed; dots mark the spare flops of the [dict size $islands] spare islands by region:"
set x [expr {$x0 + 1060 * $pixel}]
foreach {region colour} $colours {
  add_label -position [list $x $key_y] -anchor "top left" -size 16 -color $colour "\u25cf $region"
  set x [expr {$x + 130 * $pixel}]
}
save_picture
