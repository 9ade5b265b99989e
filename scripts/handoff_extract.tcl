# Parasitics of a final layout at one corner

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(DEF)

# Extract with the flow's rules
puts "extracting $::env(DEF) with [file tail $::env(RULES)]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)

# Scale to the corner
lassign [split $::env(RC_FACTORS) ,] res_factor cap_factor
puts "scaling resistance by $res_factor and capacitance by $cap_factor"
adjust_rc -res_factor $res_factor -cc_factor $cap_factor -gndc_factor $cap_factor

write_spef $::env(SPEF)
puts "wrote $::env(SPEF)"
