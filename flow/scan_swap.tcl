# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Pair each flop with its scan twin
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_masters {}
foreach {plain scan} $twins {
  set master [$db findMaster $scan]
  if {$master eq "NULL"} {
    utl::error FLW 10 "scan flop $scan is not in the libraries"
  }
  dict set scan_masters $plain $master
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 11 "port scan_en has no net"
}

# Refuse any other sequential cell, which would leave a flop off the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master isSequential] && ![dict exists $scan_masters [$master getName]] \
      && ![string match sg13g2_sdf* [$master getName]] && ![string match *lgcp* [$master getName]]} {
    utl::error FLW 12 "[$inst getName] is a [$master getName], which has no scan twin here"
  }
}

# Swap every flop, keeping its name and nets
# The scan data input stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_masters $plain]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block [dict get $scan_masters $plain] $name]
  odb::dbInst_destroy $inst

  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced by their scan twins, enable on [$scan_enable getName]"
