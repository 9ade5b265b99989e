# Registers of the start database for the spare islands

source [file join [file dirname [info script]] .. nets.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]

# Write each flop's centre and clock
set out [open $::env(REGISTERS) w]
set count 0
foreach inst [block_flops $block] {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [cell_centre $inst] x y
  puts $out [format "%s %.3f %.3f %s" [$inst getName] $x $y [expr {$clock eq "" ? "none" : $clock}]]
  incr count
}
close $out
puts "survey: $count registers written to $::env(REGISTERS)"
