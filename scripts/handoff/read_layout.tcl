# Kit views and the final layout

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
set buffer_ram RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(BUFFER_RAM)] && $::env(BUFFER_RAM) ne ""} { set buffer_ram $::env(BUFFER_RAM) }
read_lef $::env(SRAM_DIR)/lef/$buffer_ram.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
puts "reading $::env(DEF)"
read_def $::env(DEF)
