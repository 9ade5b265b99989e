# Functional ECO steps of the layout tool

# Open the tool's session of small edits, then make the database take on the
# netlist: register, macro and port inputs get the new netlist's signals, and
# the cells that still serve stay
proc eco_take_netlist {netlist} {
  follow_edits
  set changed [update_netlist $netlist]
  puts "eco: $changed nets have other pins"
  return $changed
}

# Place the changed cells and route the changed nets globally, and close the
# session
proc eco_follow {} {
  set result [follow_edits]
  puts "eco: placed and routed globally: $result"
  global_route -end_incremental
  return $result
}
