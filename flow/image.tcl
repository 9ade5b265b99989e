# Picture of a placed or routed layout

source [file join [file dirname [info script]] image_frame.tcl]

# Show macros, cells and signal wires
# Fill cells, supply nets, Metal1 and vias are left out, because at this
# scale they cover the cells and the wires above them.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/Vias" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Labels" visible true

# Colour the routing layers apart
# The upper layers are drawn on top and are more transparent, so that the
# lower ones still show through in the channels.
set layer_colours {
  Metal2 4d8cff c0
  Metal3 ff4d4d c0
  Metal4 4dd24d a0
  Metal5 ffc83c 80
}
foreach {layer colour alpha} $layer_colours {
  gui::set_display_controls "Layers/$layer" color "#$colour$alpha"
}

# Tell a routed layout from a placed one
set stage placed
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set stage routed
    break
  }
}

# Write the key
set caption [[ord::get_db_block] getName]
if {[info exists ::env(TITLE)]} {
  set caption $::env(TITLE)
}
append caption ", $stage"
add_label -position [list [expr {$x0 + 10 * $pixel}] $key_y] -anchor "top left" -size 16 $caption
if {$stage eq "routed"} {
  set x [expr {$x1 - 10 * $pixel}]
  foreach {alpha colour layer} [lreverse $layer_colours] {
    add_label -position [list $x $key_y] -anchor "top right" -size 16 -color "#$colour" $layer
    set x [expr {$x - 90 * $pixel}]
  }
}

# Save the picture
file delete $::env(IMAGE)
save_image -area [list $x0 $y0 $x1 $y1] -width $width $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  utl::error FLW 61 "no picture written to $::env(IMAGE)"
}
puts "wrote $::env(IMAGE)"
