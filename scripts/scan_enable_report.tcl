# Load, slew and delay of the scan_en buffer tree of cpri_dfr at one corner
#
# Walks the tree from the scan_en port through its buffers and inverters to
# the pins it enables, on the routed DEF and a sign-off SPEF, and judges the
# worst slew at the enabled pins against the library's limit, the latest
# arrival against the shift period, and the loads of every net against the
# library's fanout limit. scan_en is timed as an input of a virtual clock of
# the shift period, driven by the port drive of the block's constraints.

proc give_up {text} {
    puts "FAIL  read                 $text"
    puts "scan enable report: cannot read the design"
    exit 2
}

set failures 0
proc verdict {name ok text} {
    global failures
    puts [format "%-5s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { incr failures }
}

# Check the arguments
foreach variable {FLOW_HOME PDK_ROOT DEF SPEF CORNER SHIFT_PERIOD_NS DRIVING_CELL} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { give_up "$variable is not set" }
}
foreach variable {DEF SPEF} {
    if {![file readable $::env($variable)]} { give_up "no readable $variable at $::env($variable)" }
}
set corner $::env(CORNER)
if {$corner ni {slow typ fast}} { give_up "corner $corner is not slow, typ or fast" }
set period $::env(SHIFT_PERIOD_NS)
if {![string is double -strict $period] || $period <= 0} { give_up "SHIFT_PERIOD_NS is $period, not a time above 0 ns" }

# Read the libraries of the corner, the kit's views and the routed layout
source [file join [file dirname [info script]] read_corner.tcl]
if {[catch {read_spef $::env(SPEF)} message]} { give_up "SPEF $::env(SPEF): $message" }

# The library's limits, read from its header
set slew_limit ""
set fanout_limit ""
set handle [open $cell_library]
while {[gets $handle line] >= 0} {
    regexp {^\s*default_max_transition\s*:\s*([0-9.]+)} $line -> slew_limit
    regexp {^\s*default_max_fanout\s*:\s*([0-9.]+)} $line -> fanout_limit
    if {$slew_limit ne "" && $fanout_limit ne ""} break
}
close $handle
if {$slew_limit eq "" || $fanout_limit eq ""} { give_up "no default_max_transition or default_max_fanout in $cell_library" }

# Time scan_en as an input of the shift period
set port [get_ports -quiet scan_en]
if {$port eq ""} { give_up "no port scan_en" }
if {[catch {
    create_clock -name shift_virtual -period $period
    set_input_delay 0 -clock shift_virtual $port
    set_driving_cell -lib_cell $::env(DRIVING_CELL) $port
} message]} { give_up "constraints of scan_en: $message" }

# Walk the tree level by level
set net [$block findNet scan_en]
if {$net eq "NULL"} { give_up "no net scan_en" }
set frontier [list $net]
set nets 0
set buffers 0
set sinks 0
set widest 0
set widest_net ""
set worst_slew 0
set worst_slew_pin ""
set latest 0
set latest_pin ""
set levels 0
while {[llength $frontier] > 0} {
    incr levels
    set next {}
    foreach net $frontier {
        incr nets
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
                continue
            }
            incr sinks
            set name [$inst getName]/[[$iterm getMTerm] getName]
            set pin [get_pins -quiet $name]
            if {$pin eq ""} { give_up "no timing pin $name" }
            set slew [get_property $pin slew_max]
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $slew] || ![string is double -strict $arrival]} {
                give_up "no slew or arrival at $name"
            }
            if {$slew > $worst_slew} { set worst_slew $slew; set worst_slew_pin $name }
            if {$arrival > $latest} { set latest $arrival; set latest_pin $name }
        }
        if {$loads > $widest} { set widest $loads; set widest_net [$net getName] }
    }
    set frontier $next
}
if {$sinks == 0} { give_up "scan_en reaches no pin" }

puts "scan enable report: $::env(DEF), $corner corner, SPEF $::env(SPEF)"
puts [format "FIGURE scan_en_sinks %d" $sinks]
puts [format "FIGURE scan_en_buffers %d" $buffers]
puts [format "FIGURE scan_en_levels %d" [expr {$levels - 1}]]
puts [format "FIGURE scan_en_loads_per_net %.2f" [expr {double($sinks + $buffers) / $nets}]]
puts [format "FIGURE scan_en_slew_max_ns %.3f" $worst_slew]
puts [format "FIGURE scan_en_arrival_max_ns %.3f" $latest]
verdict fanout [expr {$widest <= $fanout_limit}] "widest net $widest_net with $widest loads, limit [format %g $fanout_limit]"
verdict slew [expr {$worst_slew <= $slew_limit}] [format "worst %.3f ns at %s, limit %.3f ns" $worst_slew $worst_slew_pin $slew_limit]
verdict arrival [expr {$latest < $period}] [format "latest %.3f ns at %s, shift period %g ns" $latest $latest_pin $period]
if {$failures > 0} {
    puts "scan enable report: FAIL"
    exit 1
}
puts "scan enable report: PASS"
