# Netlist of a final layout without fill

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(DEF)

# Leave out masters with supply pins alone
# Antenna diodes have a signal pin, so they stay in the netlist as in the GDS.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}
puts "leaving out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(NETLIST)
puts "wrote $::env(NETLIST)"
