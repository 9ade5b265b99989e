# Abstract against the final layout

source [file dirname [info script]]/verdict.tcl
source [file dirname [info script]]/read_layout.tcl

# Collect the layout's die and pins
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set die_size [list [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]

proc pin_layers {shapes} {
    set layers {}
    foreach shape $shapes {
        lappend layers [[$shape getTechLayer] getName]
    }
    return [lsort -unique $layers]
}

set layout_pins [dict create]
set ports_file [open $::env(PORTS) w]
foreach bterm [$block getBTerms] {
    set layers {}
    foreach bpin [$bterm getBPins] {
        lappend layers {*}[pin_layers [$bpin getBoxes]]
    }
    dict set layout_pins [$bterm getName] [list [$bterm getIoType] [lsort -unique $layers]]
    if {[$bterm getSigType] ni {POWER GROUND}} {
        puts $ports_file "[$bterm getName] [string tolower [$bterm getIoType]]"
    }
}
close $ports_file

# Count the cells that the netlist leaves out
set fill 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr fill }
}
set count_file [open $::env(COUNTS) w]
puts $count_file "[llength [$block getInsts]] $fill $die_size [llength [$block getBTerms]]"
close $count_file

# Read the abstract back
puts "reading $::env(LEF)"
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
    verdict "lef/macro" 0 "no macro $::env(DESIGN_NAME) in $::env(LEF)"
    exit 1
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set size [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
verdict "lef/size" [expr {$size eq $die_size}] "LEF $size um, DEF die $die_size um"

set abstract_pins [dict create]
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        lappend layers {*}[pin_layers [$mpin getGeometry]]
    }
    dict set abstract_pins [$mterm getName] [list [$mterm getIoType] [lsort -unique $layers]]
}
verdict "lef/pin_count" [expr {[dict size $abstract_pins] == [dict size $layout_pins]}] \
    "LEF [dict size $abstract_pins], DEF [dict size $layout_pins]"

set mismatches {}
dict for {name facts} $layout_pins {
    if {![dict exists $abstract_pins $name]} {
        lappend mismatches "$name missing"
    } elseif {[dict get $abstract_pins $name] ne $facts} {
        lappend mismatches "$name LEF [dict get $abstract_pins $name] DEF $facts"
    }
}
verdict "lef/pins" [expr {[llength $mismatches] == 0}] \
    "direction and layers of every pin [expr {[llength $mismatches] ? [lrange $mismatches 0 4] : {agree}}]"

foreach supply {VDD VSS} {
    set facts [expr {[dict exists $abstract_pins $supply] ? [dict get $abstract_pins $supply] : "missing"}]
    verdict "lef/$supply" [expr {[lindex $facts 1] eq "TopMetal1"}] "$facts"
}

set obstructions {}
foreach box [$master getObstructions] {
    lappend obstructions [[$box getTechLayer] getName]
}
set obstructions [lsort -unique $obstructions]
verdict "lef/obstructions" [expr {[llength $obstructions] > 0}] "on $obstructions"

finish "abstract check"
