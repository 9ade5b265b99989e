# Reset assertion against the mark of ECO 4

# Time the clear arcs, so that the reset's fall reaches through the flops
set sta_preset_clear_arcs_enabled 1

source [file join [file dirname [info script]] layout.tcl]

# Time from the reset synchronizer's output to the last pin of a chain
set source [get_pins -of_objects [get_cells u_lnk_rst.stages\[1\]*] -filter "direction == output"]
proc reach {pins delay} {
  set through {}
  foreach pin $pins {
    lappend through -through [get_pins $pin]
  }
  set paths [find_timing_paths -from $::source {*}$through -path_delay $delay -unconstrained -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "reset race: no path through [join $pins {, }]"
    exit 2
  }
  set start ""
  foreach point [get_property [lindex $paths 0] points] {
    set name [get_full_name [get_property $point pin]]
    if {$start eq "" && $name eq [get_full_name $::source]} {
      set start [get_property $point arrival]
    }
    if {$name eq [lindex $pins end]} {
      return [expr {[get_property $point arrival] - $start}]
    }
  }
  puts "reset race: no arrival at [lindex $pins end]"
  exit 2
}

# Compare the reset term's latest arrival with each competitor's earliest
set hold [reach [split $::env(HOLD) ,] max]
puts [format "reset race: %s corner, reset term holds D at %.3f ns" $corner $hold]
set worst ""
foreach {label pin} $::env(RIVALS) {
  set rival [reach [list $pin] min]
  set margin [expr {$rival - $hold}]
  puts [format "reset race: %-10s earliest %.3f ns, margin %.3f ns" $label $rival $margin]
  if {$worst eq "" || $margin < $worst} {
    set worst $margin
  }
}
puts [format "FIGURE reset_race_margin_ns_%s %.3f" $corner $worst]
if {$worst <= 0} {
  puts "reset race: the reset term arrives too late"
  exit 1
}
