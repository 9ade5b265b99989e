# Placed netlist for the equivalence check

read_db $::env(ODB)
set block [ord::get_db_block]

# Drop the scan outputs, which the RTL ties to zero
# The database is not saved, so only the written netlist loses them.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "placed netlist: $removed scan outputs removed"

write_verilog $::env(NETLIST)
