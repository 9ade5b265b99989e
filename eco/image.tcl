# Layout read, frame and faint view shared by the ECO pictures, and the
# picture's save

source [file join [file dirname [info script]] .. flow image_frame.tcl]

# Show the cells and wires faintly, so that the marks stand out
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

# Save the framed picture to $IMAGE, and fail if none was written
proc save_picture {} {
  file delete $::env(IMAGE)
  save_image -area [list $::x0 $::y0 $::x1 $::y1] -width $::width $::env(IMAGE)
  if {![file exists $::env(IMAGE)]} {
    utl::error FLW 66 "no picture written to $::env(IMAGE)"
  }
  puts "wrote $::env(IMAGE)"
}
