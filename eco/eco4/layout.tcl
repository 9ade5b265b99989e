# Routed layout of an ECO 4 revision at one corner

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(CORNER)
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# Read the libraries, the layout and its parasitics
read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_[lindex $suffix 1].lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_case_analysis 0 [get_ports scan_mode]
