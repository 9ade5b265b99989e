# Worst paths through ECO 4 gates

source [file join [file dirname [info script]] layout.tcl]

# Report setup at the slow corner and hold at the fast one
set delay [dict get {slow max fast min} $corner]
foreach {label pin} $::env(PINS) {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "gate paths: no timed path through $pin"
    exit 2
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e9}]
  puts [format "gate paths: %s corner, %-8s %s slack %+.3f ns at %s" $corner $label \
          [dict get {max setup min hold} $delay] $slack [get_full_name [$path pin]]]
  if {$slack < 0} {
    exit 1
  }
}
