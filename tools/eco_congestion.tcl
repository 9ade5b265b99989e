# ECO steps of the layout tool, with the global router's congestion report

source [file join [file dirname [info script]] eco_netlist.tcl]

# Place the changed cells, route the changed nets globally, close the session,
# and write the gcell edges still over capacity to CONGESTION_REPORT
proc eco_follow {} {
  set result [follow_edits]
  puts "eco: placed and routed globally: $result"
  global_route -end_incremental -congestion_report_file $::env(CONGESTION_REPORT)
  if {![file exists $::env(CONGESTION_REPORT)]} {
    close [open $::env(CONGESTION_REPORT) w]
  }
  return $result
}

# Open a session of small edits on a routed design
proc eco_open {} {
  follow_edits
}
