# Layout read and frame of the pictures

if {![gui::enabled]} {
  utl::error FLW 60 "pictures need openroad -gui, with QT_QPA_PLATFORM=offscreen on a machine without a display"
}

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
set buffer_ram RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(BUFFER_RAM)]} {
  set buffer_ram $::env(BUFFER_RAM)
}
read_lef $::env(SRAM_DIR)/lef/$buffer_ram.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(DEF)

# Frame the die, with a strip below it for the key
set width 1800
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
set margin 30
set x0 [expr {[ord::dbu_to_microns [$die xMin]] - $margin}]
set x1 [expr {[ord::dbu_to_microns [$die xMax]] + $margin}]
set y1 [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]
set pixel [expr {($x1 - $x0) / $width}]
set key_y [expr {[ord::dbu_to_microns [$die yMin]] - $margin - 10 * $pixel}]
set y0 [expr {$key_y - 34 * $pixel}]
