# Endpoint slacks of one constraint file against another's

set here [file dirname [file normalize [info script]]]
set sdc $::env(SDC)
set sdc_name [file tail $sdc]
source [file join $here slacks.tcl]

# Read the other file's slacks first, so that a missing file stops the run early
if {[info exists ::env(AGAINST)]} {
    set reference [read_slacks $::env(AGAINST)]
}

# Read the routed design with the constraints
source [file join $here read_design.tcl]

# Time every endpoint
set slacks [endpoint_slacks]
slack_summary $sdc_name $slacks
if {[info exists ::env(SLACKS)]} {
    write_slacks $slacks $::env(SLACKS)
}
if {![info exists reference]} {
    exit 0
}

# Compare endpoint by endpoint
puts "comparing with $::env(AGAINST)"
set missing {}
foreach key [dict keys $reference] {
    if {![dict exists $slacks $key]} {
        lappend missing $key
    }
}
set extra {}
set largest 0.0
set differing 0
dict for {key slack} $slacks {
    if {![dict exists $reference $key]} {
        lappend extra $key
        continue
    }
    set difference [expr {abs($slack - [dict get $reference $key])}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > 0.001} {
        incr differing
        if {$differing <= 10} {
            puts "  differs by [format %.4f $difference] ns: $key"
        }
    }
}
foreach key [lrange $missing 0 9] {
    puts "  missing here: $key"
}
foreach key [lrange $extra 0 9] {
    puts "  only here: $key"
}
slack_summary "against [file tail $::env(AGAINST)]" $reference
puts [format "largest difference %.6f ns over %d endpoints, %d over 1 ps, %d missing, %d extra" \
    $largest [dict size $slacks] $differing [llength $missing] [llength $extra]]
if {$differing || [llength $missing] || [llength $extra]} {
    puts "FAIL  $sdc_name does not time what the reference times"
    exit 1
}
puts "PASS  $sdc_name times the same endpoints within 1 ps"
