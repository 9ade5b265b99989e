# The kit's views of one corner and a routed DEF, for the layout reports
#
# The caller defines give_up and sets corner (slow, typ or fast). Sets
# platform, cell_library and block.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set buffer_ram RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(BUFFER_RAM)]} { set buffer_ram $::env(BUFFER_RAM) }
set macros [list $buffer_ram RM_IHPSG13_1P_64x64_c2_bm_bist]
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
set cell_library $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
set libraries [list $cell_library]
foreach macro $macros {
    lappend libraries $sram/lib/${macro}_[lindex $suffix 1].lib
}
foreach library $libraries {
    if {[catch {read_liberty $library} message]} { give_up "Liberty $library: $message" }
}
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach macro $macros {
    lappend lefs $sram/lef/$macro.lef
}
foreach lef $lefs {
    if {[catch {read_lef $lef} message]} { give_up "LEF $lef: $message" }
}
if {[catch {read_def $::env(DEF)} message]} { give_up "DEF $::env(DEF): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "DEF $::env(DEF) holds no design" }
