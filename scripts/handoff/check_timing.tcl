# Timing model or netlist against the layout's ports

source [file dirname [info script]]/verdict.tcl

# Read the layout's signal ports
set ports [dict create]
set ports_file [open $::env(PORTS)]
foreach line [split [string trim [read $ports_file]] "\n"] {
    dict set ports [lindex $line 0] [lindex $line 1]
}
close $ports_file

# Check one model's ports
# Every corner's model names its library after the block, so each model is
# read in a session of its own.
proc check_model {liberty} {
    global ports
    set name [file rootname [file tail $liberty]]
    if {[catch {read_liberty $liberty} message]} {
        verdict "lib/$name" 0 "does not read: $message"
        return
    }
    set library [get_name [lindex [get_libs *] 0]]
    set missing {}
    foreach {port direction} $ports {
        set pin [get_lib_pins -quiet "$library/$::env(DESIGN_NAME)/$port"]
        if {[llength $pin] != 1 || [get_property $pin direction] ne $direction} {
            lappend missing $port
        }
    }
    # Count bits, leaving out each bus as a whole
    set buses [lsort -unique [lmap port [dict keys $ports] { regsub {\[[0-9]+\]$} $port {} }]]
    set bits 0
    foreach pin [get_lib_pins "$library/$::env(DESIGN_NAME)/*"] {
        set pin_name [get_name $pin]
        if {[dict exists $ports $pin_name] || $pin_name ni $buses} { incr bits }
    }
    verdict "lib/$name" [expr {[llength $missing] == 0 && $bits == [dict size $ports]}] \
        "$bits pins, layout [dict size $ports] [expr {[llength $missing] ? "missing [lrange $missing 0 4]" : ""}]"
}

# Link the netlist against the kit's cells and memories
proc check_netlist {netlist} {
    global ports
    foreach liberty $::env(LINK_LIBS) {
        read_liberty $liberty
    }
    if {[catch {read_verilog $netlist; link_design $::env(DESIGN_NAME)} message]} {
        verdict "netlist/link" 0 "$message"
        return
    }

    set unresolved {}
    set instances [get_cells *]
    foreach cell $instances {
        set master [get_property $cell ref_name]
        if {[llength [get_lib_cells -quiet */$master]] == 0} {
            lappend unresolved $master
        }
    }
    set unresolved [lsort -unique $unresolved]
    verdict "netlist/link" [expr {[llength $unresolved] == 0}] \
        "[llength $instances] instances, [expr {[llength $unresolved] ? "unresolved $unresolved" : "all resolved"}]"

    set missing {}
    foreach {port direction} $ports {
        set found [get_ports -quiet $port]
        if {[llength $found] != 1 || [get_property $found direction] ne $direction} {
            lappend missing $port
        }
    }
    verdict "netlist/ports" [expr {[llength $missing] == 0 && [llength [get_ports *]] == [dict size $ports]}] \
        "[llength [get_ports *]] ports, layout [dict size $ports]"

    set counts_file [open $::env(COUNTS)]
    lassign [read $counts_file] components fill
    close $counts_file
    verdict "netlist/cells" [expr {[llength $instances] + $fill == $components}] \
        "[llength $instances] in the netlist and $fill fill cells, $components in the layout"

    set fill_left [get_cells -quiet -filter "ref_name =~ sg13g2_fill_*" *]
    verdict "netlist/fill" [expr {[llength $fill_left] == 0}] "[llength $fill_left] fill cells"
}

if {[info exists ::env(MODEL)]} {
    puts "reading $::env(MODEL)"
    check_model $::env(MODEL)
    finish "model check"
} elseif {[info exists ::env(NETLIST)]} {
    puts "linking $::env(NETLIST)"
    check_netlist $::env(NETLIST)
    finish "netlist check"
} else {
    verdict "inputs" 0 "neither MODEL nor NETLIST is set"
    finish "check"
}
