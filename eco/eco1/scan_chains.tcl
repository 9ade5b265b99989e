# Scan sources of the routed database

read_db $::env(ODB)
set block [ord::get_db_block]

# Follow a net back through buffers to a flop output or an input port
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] {}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none {} {}}
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [list inst [$inst getName] [[$driver getMTerm] getName]]
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} {
      return [list logic [$inst getName] {}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {deep {} {}}
}

# Write one line for each scan flop and each scan output
set out [open $::env(CHAINS) w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    puts $out [join [concat [list [$inst getName] $master] [scan_source [[$inst findITerm SCD] getNet]]] "\t"]
    incr count
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    puts $out [join [concat [list PORT [$bterm getName]] [scan_source [$bterm getNet]]] "\t"]
  }
}
close $out
puts "scan chains: $count flops written to $::env(CHAINS)"
