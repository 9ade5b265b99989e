# Picture of an ECO's routed layout with its new cells marked

source [file join [file dirname [info script]] .. .. flow image_frame.tcl]

# Show the cells and wires faintly, and the new cells on top
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/Vias" visible false
gui::set_display_controls "Misc/Labels" visible true
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  gui::set_display_controls "Layers/$layer" color "#a0a0a040"
}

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
file delete $::env(IMAGE)
save_image -area [list $x0 $y0 $x1 $y1] -width $width $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  utl::error FLW 66 "no picture written to $::env(IMAGE)"
}
puts "wrote $::env(IMAGE)"
