# Block constraints read on their own

set failures 0

proc verdict {name ok text} {
    global failures
    if {$ok} {
        puts [format "PASS  %-20s %s" $name $text]
    } else {
        puts [format "FAIL  %-20s %s" $name $text]
        incr failures
    }
}

proc finish {} {
    global failures sdc_name
    if {$failures} {
        puts "$sdc_name: FAIL, $failures failed"
        exit 1
    }
    puts "$sdc_name: PASS"
    exit 0
}

# First few names of a list, for a verdict line
proc some {names} {
    set text [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} {
        append text " and [expr {[llength $names] - 5}] more"
    }
    return $text
}

set sdc $::env(SDC)
set sdc_name [file tail $sdc]

# Read the netlist and parasitics
puts "reading [llength $::env(LINK_LIBS)] libraries, [file tail $::env(NETLIST)] and [file tail $::env(SPEF)]"
foreach liberty $::env(LINK_LIBS) {
    read_liberty $liberty
}
if {[catch {read_verilog $::env(NETLIST); link_design $::env(DESIGN_NAME)} message]} {
    verdict design 0 "netlist does not link: $message"
    finish
}
read_spef $::env(SPEF)

# Read the constraints in a plain session
# The tool's warnings go to a log of their own, so that every one of them can
# be judged. A file that the constraints source would not travel with them, so
# sourcing is refused while they are read.
puts "reading $sdc"
set log_channel [file tempfile log_path]
close $log_channel
set sourced {}
rename ::source ::plain_source
proc ::source {args} {
    lappend ::sourced [lindex $args end]
    error "sources [lindex $args end]"
}
log_begin $log_path
set read_failed [catch {plain_source $sdc} message]
log_end
rename ::source {}
rename ::plain_source ::source

set log_file [open $log_path]
set messages [split [string trim [read $log_file]] "\n"]
close $log_file
file delete $log_path

if {[llength $sourced]} {
    verdict sdc/stands_alone 0 "sources [some $sourced]"
} else {
    verdict sdc/stands_alone 1 "sources no other file"
}
if {$read_failed} {
    verdict sdc/reads 0 $message
    puts "the remaining checks need constraints that read"
    finish
}
verdict sdc/reads 1 "read without error"

# Check for unmatched objects and other warnings
set unmatched {}
set warnings {}
foreach line $messages {
    if {[regexp {not found|no valid objects} $line]} {
        lappend unmatched [string trim $line]
    } elseif {[regexp {^(Warning|Error)} $line]} {
        lappend warnings [string trim $line]
    }
}
verdict sdc/objects [expr {[llength $unmatched] == 0}] \
    [expr {[llength $unmatched] ? "[llength $unmatched] unmatched: [some $unmatched]" : "every object matched"}]
verdict sdc/warnings [expr {[llength $warnings] == 0}] \
    [expr {[llength $warnings] ? "[llength $warnings]: [some $warnings]" : "none while reading"}]

# List the clocks
set clocks [lmap clock [all_clocks] { format "%s %.3f ns" [get_name $clock] [get_property $clock period] }]
verdict sdc/clocks [expr {[llength $clocks] > 0}] [expr {[llength $clocks] ? [join $clocks ", "] : "no clock"}]

# Check the input ports
# A port counts as constrained when a timed setup path starts at it, from an
# input delay or a max delay. Ports are excused only as the sources of the
# file's clocks or when the file holds them by case analysis. A supply port,
# should the netlist have one, must be held that way too. Hold is not asked of
# inputs, because the reset ports are left out of hold on purpose.
puts "tracing paths from every input"
set timed 0
set excused {}
set free {}
foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    set name [get_full_name $port]
    if {[sta::is_clock_src $pin]} {
        lappend excused "$name (clock)"
    } elseif {[sta::pin_case_logic_value $pin] in {0 1}} {
        lappend excused "$name (held at [sta::pin_case_logic_value $pin])"
    } elseif {[llength [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]]} {
        incr timed
    } else {
        lappend free $name
    }
}
verdict ports/inputs [expr {[llength $free] == 0}] \
    [expr {[llength $free] ? "[llength $free] unconstrained: [some $free]" : "$timed timed, excused [join $excused {, }]"}]

# Check the output ports for setup and hold
set timed 0
set free {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach side {max min} {
        if {![llength [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]]} {
            lappend free "$name ($side)"
        }
    }
    incr timed
}
verdict ports/outputs [expr {[llength $free] == 0}] \
    [expr {[llength $free] ? "[llength $free] unconstrained: [some $free]" : "$timed timed for setup and hold"}]

# Check every endpoint
puts "checking [sta::endpoint_count] endpoints"
set log_channel [file tempfile log_path]
close $log_channel
log_begin $log_path
set clean [check_setup -verbose -unconstrained_endpoints]
log_end
set log_file [open $log_path]
set report [string trim [read $log_file]]
close $log_file
file delete $log_path
if {$report ne ""} {
    set lines [split $report "\n"]
    verdict endpoints 0 "[lindex $lines 0] [some [lmap line [lrange $lines 1 end] { string trim $line }]]"
} elseif {!$clean} {
    verdict endpoints 0 "check_setup found a fault but printed nothing"
} else {
    verdict endpoints 1 "[sta::endpoint_count], none unconstrained"
}

finish
