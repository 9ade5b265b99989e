# Routed layout of cpri_dfr for the cell reports

proc give_up {text} {
    puts "$::check_name: FAIL, $text"
    exit 1
}

# Check the arguments
foreach variable {FLOW_HOME PDK_ROOT DEF NETLIST} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { give_up "$variable is not set" }
}
foreach variable {DEF NETLIST} {
    if {![file readable $::env($variable)]} { give_up "no readable $variable at $::env($variable)" }
}

# Read the kit, the memories and the routed layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set buffer_ram RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(BUFFER_RAM)]} { set buffer_ram $::env(BUFFER_RAM) }
set memories [list $buffer_ram RM_IHPSG13_1P_64x64_c2_bm_bist]
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach memory $memories {
    lappend lefs $sram/lef/$memory.lef
}
foreach lef $lefs {
    if {[catch {read_lef $lef} message]} { give_up "LEF $lef: $message" }
}
puts "$::check_name: reading $::env(DEF)"
if {[catch {read_def $::env(DEF)} message]} { give_up "DEF $::env(DEF): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "DEF $::env(DEF) holds no design" }
set micron [$block getDbUnitsPerMicron]
