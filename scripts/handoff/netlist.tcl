# Netlist of a final layout without fill

source [file dirname [info script]]/read_layout.tcl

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
