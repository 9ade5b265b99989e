# Clock insertion and skew of cpri_dfr

set failures 0

proc verdict {name ok text} {
    global failures
    if {$ok} {
        puts [format "PASS  %-30s %s" $name $text]
    } else {
        puts [format "FAIL  %-30s %s" $name $text]
        incr failures
    }
}

proc give_up {text} {
    puts "FAIL  read                           $text"
    puts "clock report: cannot read the design"
    exit 2
}

# Check the arguments
foreach variable {FLOW_HOME PDK_ROOT DEF CORNER SDC INSERTION_LIMIT_NS SKEW_LIMIT_NS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { give_up "$variable is not set" }
}
set corner $::env(CORNER)
if {$corner ni {slow typ fast}} { give_up "corner $corner is not slow, typ or fast" }
foreach variable {INSERTION_LIMIT_NS SKEW_LIMIT_NS} {
    set value $::env($variable)
    if {![string is double -strict $value] || $value <= 0} { give_up "$variable is $value, not a time above 0 ns" }
}
set insertion_limit $::env(INSERTION_LIMIT_NS)
set skew_limit $::env(SKEW_LIMIT_NS)
foreach variable {DEF SDC} {
    if {![file readable $::env($variable)]} { give_up "no readable $variable at $::env($variable)" }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} { give_up "no readable SPEF at $spef" }

# Read the libraries of one corner and the layout
source [file join [file dirname [info script]] read_corner.tcl]

# Read the constraints and the parasitics
set micron [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} { give_up "SDC $::env(SDC): $message" }
source $platform/setRC.tcl
if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} { give_up "SPEF $spef: $message" }
    set parasitics "SPEF $spef"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock report: $::env(DEF), $corner corner, parasitics $parasitics"

# Collect the sinks behind a net
# Buffers, inverters and clock gates pass the clock on; every other pin on
# the network is a sink, register and macro clock pins alike.
proc clock_sinks {net depth} {
    global fanouts
    set sinks {}
    lappend fanouts [list [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : 1}}]] [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
        if {$cell eq ""} {
            lappend sinks $iterm
            continue
        }
        set passes [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
        set gate [$inst findITerm GCLK]
        if {$gate ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            set passes 1
        }
        if {!$passes} {
            lappend sinks $iterm
            continue
        }
        if {$depth > 40} { give_up "clock network at [$inst getName] is deeper than 40 cells" }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set sinks [concat $sinks [clock_sinks [$output getNet] [expr {$depth + 1}]]]
            }
        }
    }
    return $sinks
}

# Measure every clock
# Arrivals are the late ones of the rising edge, with the constraints' own
# derates, so that the skew is the spread of what setup checks see.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} { give_up "the SDC defines no clock" }
foreach clock $clocks {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} { give_up "clock $clock has [llength $sources] sources, expected one port" }
    set port [$block findBTerm [get_full_name [lindex $sources 0]]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { give_up "clock $clock has no port net" }

    set fanouts {}
    set sinks [clock_sinks [$port getNet] 0]
    if {![llength $sinks]} { give_up "clock $clock reaches no sink" }

    set arrivals {}
    set macro_pins 0
    foreach iterm $sinks {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { give_up "sink $name is not in the timing graph" }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            give_up "sink $name of $clock has no arrival ($arrival)"
        }
        if {[[[$iterm getInst] getMaster] isBlock]} { incr macro_pins }
        lassign [$iterm getAvgXY] ok x y
        lappend arrivals [list $arrival $name [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0 0]
    set latest [lindex $arrivals end 0]
    set skew [expr {$latest - $earliest}]

    puts [format "clock %s: %d sinks, %d of them macro clock pins" $clock [llength $arrivals] $macro_pins]
    puts [format "FIGURE %s_insertion_max_ns_%s %.3f" $clock $corner $latest]
    puts [format "FIGURE %s_insertion_min_ns_%s %.3f" $clock $corner $earliest]
    puts [format "FIGURE %s_skew_ns_%s %.3f" $clock $corner $skew]
    verdict ${clock}_insertion_$corner [expr {$latest <= $insertion_limit}] \
        [format "latest %.3f ns, limit %.3f ns" $latest $insertion_limit]
    verdict ${clock}_skew_$corner [expr {$skew <= $skew_limit}] \
        [format "%.3f ns from %.3f to %.3f ns, limit %.3f ns" $skew $earliest $latest $skew_limit]

    # Hold every net of the tree to the kit's fanout limit
    set widest [lindex [lsort -integer -index 0 $fanouts] end]
    set wide [llength [lmap entry $fanouts {expr {[lindex $entry 0] > 8 ? 1 : [continue]}}]]
    puts [format "FIGURE %s_fanout_max %d" $clock [lindex $widest 0]]
    verdict ${clock}_fanout_$corner [expr {$wide == 0}] \
        [format "%d nets from the port down, %d of them over 8 loads, widest %s with %d" \
            [llength $fanouts] $wide [lindex $widest 1] [lindex $widest 0]]

    # Show where the extremes lie
    foreach {label entries} [list latest [lrange [lreverse $arrivals] 0 4] earliest [lrange $arrivals 0 2]] {
        foreach entry $entries {
            lassign $entry arrival name x y
            puts [format "  %-8s %7.3f ns at %7.1f %7.1f um  %s" $label $arrival $x $y $name]
        }
    }
}

if {$failures} {
    puts "clock report: $failures failed at the $corner corner"
    exit 1
}
puts "clock report: all passed at the $corner corner"
