# Netlist of a stitched database

puts "reading $::env(ODB)"
read_db $::env(ODB)

# Keep the physical cells out, since they have no function
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match sg13g2_fill_* [$cell getName]] || [string match sg13g2_decap_* [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
