# Placed cells by origin

set check_name "count cells"
source [file join [file dirname [info script]] read_routed.tcl]

# Read the instance names and masters of the synthesized netlist
# Names are compared without their escapes, because the netlist writes
# \g_buf[3].u_buf and the DEF g_buf\[3\].u_buf.
puts "count cells: reading $::env(NETLIST)"
set synthesized [dict create]
set channel [open $::env(NETLIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($} $line -> master name]} {
        dict set synthesized [string map {\\ {}} $name] $master
    }
}
close $channel
if {![dict size $synthesized]} { give_up "no cell instance found in $::env(NETLIST)" }
puts "count cells: [dict size $synthesized] instances in the synthesized netlist"

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

# Follow a net through added buffers and inverters, and through clock gates
# Returns a dict of tree members, each with its level and its number of loads,
# and the sinks found below the tree.
proc trace_tree {net} {
    global synthesized
    set members [dict create]
    set sinks 0
    set level 0
    set frontier [list $net]
    while {[llength $frontier]} {
        incr level
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [string map {\\ {}} [$inst getName]]
                set gated [$inst findITerm GCLK]
                if {[is_repeater $inst] && ![dict exists $synthesized $name]} {
                    if {[dict exists $members $inst]} {
                        continue
                    }
                    set out [output_net $inst]
                    set loads [expr {$out eq "NULL" ? 0 : [llength [$out getITerms]] - 1}]
                    dict set members $inst [list $level $loads]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                } elseif {$gated ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [$gated getNet] ne "NULL"} {
                    lappend next [$gated getNet]
                } else {
                    incr sinks
                }
            }
        }
        set frontier $next
    }
    return [list $members $sinks]
}

# Trace the clock trees and the scan control trees from their ports
set tree_of [dict create]
foreach port {lnk_clk loc_clk scan_en scan_mode} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { give_up "port $port is missing or unconnected" }
    lassign [trace_tree [$bterm getNet]] members sinks
    dict set tree_members $port $members
    dict set tree_sinks $port $sinks
    dict for {inst data} $members {
        if {[dict exists $tree_of $inst]} { give_up "[$inst getName] lies in the trees of [dict get $tree_of $inst] and $port" }
        dict set tree_of $inst $port
    }
    puts "count cells: $port tree of [dict size $members] buffers and inverters over $sinks sinks"
}

# Follow a hold cell's output through further hold cells to the pins it serves
proc hold_endpoints {inst} {
    set endpoints {}
    set out [output_net $inst]
    if {$out eq "NULL"} {
        return $endpoints
    }
    foreach iterm [$out getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[regexp {^hold\d+$} [$load getName]]} {
            lappend endpoints {*}[hold_endpoints $load]
        } else {
            lappend endpoints $iterm
        }
    }
    return $endpoints
}

# Sort every instance into exactly one class
# Rules are tried in order. Tree membership comes before the name prefixes,
# because the design repair names the scan_en and scan_mode buffers as it
# names those on data nets (rebuffer, fanout).
set rows {
    synthesized "synthesized logic and flops"
    scan_swapped "  of which scan flops swapped in"
    resized "  of which resized by repair"
    clock_lnk_clk "clock tree, lnk_clk"
    clock_loc_clk "clock tree, loc_clk"
    tree_scan_en "scan_en buffer tree"
    tree_scan_mode "scan_mode buffer tree"
    hold_sram "hold cells, SRAM inputs"
    hold_other "hold cells, other endpoints"
    setup_rebuffer "placement and setup repair, rebuffered"
    setup_remap "setup repair, logic rebuilt"
    setup_split "setup repair, loads split"
    slew "slew repair"
    capacitance "capacitance repair"
    fanout "fanout repair"
    ports "port buffers"
    tie "tie cells"
    antenna "antenna diodes"
    tap "tap cells"
}
set outside {
    macro "macros"
    fill "fill"
}
foreach key [concat [dict keys $rows] [dict keys $outside]] {
    dict set count $key 0
    dict set area $key 0.0
}
# Timing-driven placement and setup repair both name their buffers rebuffer.
set prefixes {
    hold hold
    rebuffer setup_rebuffer
    remap setup_remap
    split setup_split
    load_slew slew
    max_cap capacitance
    fanout fanout
    input ports
    output ports
}

set unknown {}
set hold_chained 0
set hold_mixed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    set raw_name [$inst getName]
    set name [string map {\\ {}} $raw_name]
    set class ""
    if {$type eq "BLOCK"} {
        set class macro
    } elseif {$type eq "CORE_SPACER"} {
        set class fill
    } elseif {[dict exists $synthesized $name]} {
        set class synthesized
    } elseif {$type eq "CORE_WELLTAP"} {
        set class tap
    } elseif {$type eq "CORE_ANTENNACELL"} {
        set class antenna
    } elseif {$master_name in {sg13g2_tiehi sg13g2_tielo}} {
        set class tie
    } elseif {[dict exists $tree_of $inst]} {
        set port [dict get $tree_of $inst]
        set class [expr {$port in {lnk_clk loc_clk} ? "clock_$port" : "tree_$port"}]
    } elseif {[regexp {^([a-z_]+?)\d+$} $raw_name -> prefix] && [dict exists $prefixes $prefix]} {
        set class [dict get $prefixes $prefix]
    }

    # Split hold cells by the pins they serve
    if {$class eq "hold"} {
        set memory_pins 0
        set other_pins 0
        foreach iterm [hold_endpoints $inst] {
            if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
                incr memory_pins
            } else {
                incr other_pins
            }
        }
        set class [expr {$memory_pins ? "hold_sram" : "hold_other"}]
        if {$memory_pins && $other_pins} {
            incr hold_mixed
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                foreach source [[$iterm getNet] getITerms] {
                    if {[$source isOutputSignal] && [regexp {^hold\d+$} [[$source getInst] getName]]} {
                        incr hold_chained
                    }
                }
            }
        }
    }

    if {$class eq ""} {
        lappend unknown "$raw_name ($master_name)"
        continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + $cell_area}]

    # Note scan swaps and resizes of synthesized cells
    if {$class eq "synthesized"} {
        set original [dict get $synthesized $name]
        set twin [regsub {^sg13g2_d} $original sg13g2_sd]
        if {[string match sg13g2_sdf* $master_name] && ![string match sg13g2_sdf* $original]} {
            dict incr count scan_swapped
            dict set area scan_swapped [expr {[dict get $area scan_swapped] + $cell_area}]
        }
        if {$master_name ne $original && $master_name ne $twin} {
            dict incr count resized
            dict set area resized [expr {[dict get $area resized] + $cell_area}]
        }
    }
}

# Refuse any instance that no rule explains
if {[llength $unknown]} {
    foreach line [lrange $unknown 0 9] {
        puts "  no class: $line"
    }
    give_up "[llength $unknown] instances match no class"
}

# Print the table
set design [file tail $::env(DEF)]
puts ""
puts [format "%-40s %8s %12s" "class in $design" cells "area um2"]
set total 0
set total_area 0.0
dict for {key label} $rows {
    puts [format "%-40s %8d %12.1f" $label [dict get $count $key] [dict get $area $key]]
    if {![string match "  *" $label]} {
        incr total [dict get $count $key]
        set total_area [expr {$total_area + [dict get $area $key]}]
    }
}
puts [format "%-40s %8d %12.1f" "placed, fill and macros excluded" $total $total_area]
dict for {key label} $outside {
    puts [format "%-40s %8d %12.1f" $label [dict get $count $key] [dict get $area $key]]
}
puts [format "%-40s %8d" "instances in the DEF" [llength [$block getInsts]]]

# Describe the scan control trees
foreach port {scan_en scan_mode} {
    set members [dict get $tree_members $port]
    if {![dict size $members]} {
        puts "$port tree: no buffers, [dict get $tree_sinks $port] sinks on the port"
        continue
    }
    set per_level [dict create]
    set loads {}
    dict for {inst data} $members {
        lassign $data level fanout
        dict incr per_level $level
        lappend loads $fanout
    }
    set mean [expr {double([tcl::mathop::+ {*}$loads]) / [llength $loads]}]
    puts [format "%s tree: %d sinks, %d buffers and inverters in %d levels, loads per buffer %d / %.2f / %d (min / mean / max)" \
        $port [dict get $tree_sinks $port] [dict size $members] [dict size $per_level] \
        [tcl::mathfunc::min {*}$loads] $mean [tcl::mathfunc::max {*}$loads]]
    puts "$port tree: buffers per level [lmap level [lsort -integer [dict keys $per_level]] { dict get $per_level $level }]"
}

# Describe the hold cells
puts [format "hold cells: %d serve SRAM inputs (%d of them other pins too), %d others, %d driven by another hold cell" \
    [dict get $count hold_sram] $hold_mixed [dict get $count hold_other] $hold_chained]
puts "count cells: PASS, $total placed cells in $design"
