# Placement density picture

source [file join [file dirname [info script]] image_frame.tcl]

# Show the outlines of macros and cells under the map
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Labels" visible true

# Map cell area in square bins, fill cells left out
# Macros are placed instances too, so their bins read 100 %.
set bin 20
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement Filler 0
gui::set_heatmap Placement GridX $bin
gui::set_heatmap Placement GridY $bin
gui::set_heatmap Placement Alpha 170
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild

# Check that the map holds data
set dump [file tempfile dump_name .csv]
close $dump
gui::dump_heatmap Placement $dump_name
set stream [open $dump_name]
gets $stream
set bins 0
while {[gets $stream line] >= 0} {
  set value [lindex [split $line ,] 4]
  if {![string is double -strict $value]} {
    utl::error FLW 63 "heat map line does not parse: $line"
  }
  incr bins
}
close $stream
file delete $dump_name
if {$bins == 0} {
  utl::error FLW 64 "the placement density map is empty"
}
puts "placement density in $bins bins of $bin um"

# Write the caption
set caption [[ord::get_db_block] getName]
if {[info exists ::env(TITLE)]} {
  set caption $::env(TITLE)
}
append caption ", placement density, cell area in $bin \u00b5m bins, fill cells left out, macros count as 100 %"
add_label -position [list [expr {$x0 + 10 * $pixel}] $key_y] -anchor "top left" -size 16 $caption

# Save the picture
file delete $::env(IMAGE)
save_image -area [list $x0 $y0 $x1 $y1] -width $width $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  utl::error FLW 65 "no picture written to $::env(IMAGE)"
}
puts "wrote $::env(IMAGE)"
