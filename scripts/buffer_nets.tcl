# Buffer trees by the nets they serve

set check_name "buffer nets"
source [file join [file dirname [info script]] read_routed.tcl]

# Read the instances and their pin connections from the synthesized netlist
# Names are compared without their escapes, because the netlist writes
# \g_buf[3].u_buf and the DEF g_buf\[3\].u_buf.
puts "buffer nets: reading $::env(NETLIST)"
set synthesized [dict create]
set connections [dict create]
set current ""
set channel [open $::env(NETLIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($} $line -> master name]} {
        set current [string map {\\ {}} $name]
        dict set synthesized $current $master
    } elseif {$current ne "" && [regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin expression]} {
        dict set connections $current $pin $expression
    } elseif {[regexp {^\s*\);} $line]} {
        set current ""
    }
}
close $channel
if {![dict size $synthesized]} { give_up "no cell instance found in $::env(NETLIST)" }
puts "buffer nets: [dict size $synthesized] instances in the synthesized netlist"

proc clean {name} {
    string map {\\ {}} $name
}

proc register_name {name} {
    regsub {\$_\w+$} [clean $name] {}
}

proc bus_of {label} {
    regsub -all {\[\d+\]} $label {[*]}
}

proc anonymous {net} {
    expr {$net eq "" || [regexp {^(_\d+_|net\d+|\d+'[bh][0-9a-fA-Fx]+)$} $net]}
}

# Find the netlist's net on one pin bit, for example A_DOUT[5]
proc netlist_net {name pin} {
    global connections
    set bit ""
    set base $pin
    regexp {^(\w+)\[(\d+)\]$} $pin -> base bit
    if {![dict exists $connections $name $base]} {
        return ""
    }
    set expression [string trim [dict get $connections $name $base]]
    if {[string index $expression 0] eq "\{"} {
        set parts [lmap part [split [string trim $expression "{} "] ,] { string trim $part }]
        if {$bit eq "" || $bit >= [llength $parts]} {
            return ""
        }
        set expression [lindex $parts end-$bit]
    } elseif {$bit ne "" && ![string match {*\]} $expression]} {
        set expression "$expression\[$bit\]"
    }
    clean [string trim $expression]
}

# Give each macro master its role
# The two-port memories are the sample buffers, written through the A port on
# lnk_clk and read through the B port on loc_clk; the single-port ones hold
# the coefficients.
set role_of_master [dict create]
set macro_count [dict create]
set sample_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    set master_name [$master getName]
    if {[string match *_2P_* $master_name]} {
        dict set role_of_master $master_name "sample buffer"
        lappend sample_buffers [clean [$inst getName]]
    } elseif {[string match *_1P_* $master_name]} {
        dict set role_of_master $master_name "coefficient memory"
    } else {
        give_up "macro [$inst getName] of master $master_name has no role"
    }
    dict incr macro_count $master_name
}
dict for {master_name count} $macro_count {
    puts "buffer nets: $count x $master_name, [dict get $role_of_master $master_name]"
}

# Check the sample buffers' port clocks and note the nets on their pins
set port_nets [dict create]
set read_nets [dict create]
foreach name $sample_buffers {
    if {[netlist_net $name A_CLK] ne "lnk_clk" || [netlist_net $name B_CLK] ne "loc_clk"} {
        give_up "$name does not have A_CLK on lnk_clk and B_CLK on loc_clk in the netlist"
    }
    dict for {pin expression} [dict get $connections $name] {
        foreach part [split [string trim $expression "{} "] ,] {
            set net [clean [string trim $part]]
            if {$pin eq "B_DOUT"} {
                dict set read_nets $net 1
            } elseif {[regexp {^([AB])_(ADDR|DIN|MEN|WEN|REN)$} $pin -> side] && ![anonymous $net]} {
                dict set port_nets $net $side
            }
        }
    }
}
set memory_nets [dict create]
dict for {name pins} $connections {
    set master_name [dict get $synthesized $name]
    if {![dict exists $role_of_master $master_name] || [dict get $role_of_master $master_name] ne "coefficient memory"} {
        continue
    }
    dict for {pin expression} $pins {
        if {[regexp {^A_(ADDR|DIN|MEN|WEN|REN)$} $pin]} {
            foreach part [split [string trim $expression "{} "] ,] {
                set net [clean [string trim $part]]
                if {![anonymous $net]} {
                    dict set memory_nets $net 1
                }
            }
        }
    }
}

# Find the added buffers, inverters and delay cells
# Clock tree buffers are left to the clock report.
set classes {rebuffer split remap load_slew max_cap fanout input output scan_en_buffer scan_mode_buffer hold}
set repeaters [dict create]
set clock_buffers 0
set unknown {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $synthesized [clean $name]]} {
        continue
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match clkbuf_* $name]} {
        incr clock_buffers
    } elseif {[regexp {^([a-z_]+?)_?[\d_]+$} $name -> prefix] && $prefix in $classes} {
        dict set repeaters $inst $prefix
    } else {
        lappend unknown "$name ([[$inst getMaster] getName])"
    }
}
if {[llength $unknown]} {
    foreach line [lrange $unknown 0 9] {
        puts "  no class: $line"
    }
    give_up "[llength $unknown] added buffers match no class"
}
puts "buffer nets: [dict size $repeaters] added buffers, inverters and delay cells, $clock_buffers clock tree buffers left out"

proc signal_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} { give_up "[$inst getName] has [llength $inputs] signal inputs" }
    return [lindex $inputs 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Walk back through added buffers to the first driver that is none
set root_of [dict create]
proc trace_root {inst} {
    global root_of repeaters
    set path {}
    while {![dict exists $root_of $inst]} {
        if {$inst in $path} { give_up "buffers [lmap member $path { $member getName }] form a loop" }
        lappend path $inst
        set net [[signal_input $inst] getNet]
        if {$net eq "NULL"} { give_up "cannot trace [$inst getName], its input is unconnected" }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [list iterm $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} {
                lappend drivers [list bterm $bterm]
            }
        }
        if {[llength $drivers] != 1} { give_up "cannot trace [$inst getName], net [$net getName] has [llength $drivers] drivers" }
        lassign [lindex $drivers 0] kind term
        if {$kind eq "iterm" && [dict exists $repeaters [$term getInst]]} {
            set inst [$term getInst]
            continue
        }
        dict set root_of $inst [list $kind $term]
    }
    set root [dict get $root_of $inst]
    foreach member $path {
        dict set root_of $member $root
    }
    return $root
}

proc root_key {root} {
    lassign $root kind term
    if {$kind eq "bterm"} {
        return [$term getName]
    }
    return "[clean [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

# Group the buffers into trees by their root
puts "buffer nets: tracing every buffer to its root"
set trees [dict create]
dict for {inst prefix} $repeaters {
    set root [trace_root $inst]
    set key [root_key $root]
    dict set tree_root $key $root
    dict lappend trees $key $inst
}
puts "buffer nets: [dict size $trees] trees"

proc point {term kind} {
    global micron
    if {$kind eq "bterm"} {
        set pins [$term getBPins]
        if {![llength $pins]} { give_up "port [$term getName] has no pin shape" }
        set box [[lindex $pins 0] getBBox]
    } else {
        lassign [$term getAvgXY] found x y
        if {$found} {
            return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        }
        set box [[$term getInst] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

proc is_register {master} {
    expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}
}

# Describe a load: kind, role or pin, label
proc describe_load {kind term} {
    global role_of_master port_nets memory_nets
    if {$kind eq "bterm"} {
        return [list port [$term getName] [$term getName]]
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set pin [[$term getMTerm] getName]
    set name [clean [$inst getName]]
    if {[$master getType] eq "BLOCK"} {
        set role [dict get $role_of_master [$master getName]]
        return [list macro "$role [regsub {\[\d+\]$} $pin {}]" "$name/$pin"]
    }
    if {[is_register $master]} {
        set stage ""
        foreach output {Q Q_N} {
            set net [netlist_net $name $output]
            if {[dict exists $port_nets $net]} {
                set stage "[dict get $port_nets $net] port register"
            } elseif {[dict exists $memory_nets $net]} {
                set stage "coefficient memory register"
            }
        }
        return [list register $pin [register_name $name] $stage]
    }
    return [list cell $pin logic]
}

# Expand each tree from its root to its loads
# Each load keeps the number of hold cells above it.
foreach key [dict keys $trees] {
    lassign [dict get $tree_root $key] kind term
    set net [$term getNet]
    if {$net eq "NULL"} { give_up "root $key of a buffer tree drives no net" }
    set members {}
    set loads {}
    set wire 0.0
    set frontier [list [list $net 0]]
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry net depth
            set box [$net getTermBBox]
            set wire [expr {$wire + double([$box dx] + [$box dy]) / $micron}]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $repeaters $inst]} {
                    lappend members $inst
                    set out [output_net $inst]
                    if {$out ne "NULL"} {
                        lappend next [list $out [expr {$depth + ([dict get $repeaters $inst] eq "hold")}]]
                    }
                } else {
                    lappend loads [list iterm $iterm $depth]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend loads [list bterm $bterm $depth]
                }
            }
        }
        set frontier $next
    }
    if {[lsort [dict get $trees $key]] ne [lsort $members]} {
        give_up "tree of $key reaches [llength $members] buffers from its root, but [llength [dict get $trees $key]] trace back to it"
    }
    dict set tree_loads $key $loads
    dict set tree_wire $key $wire
}

# Name a register, memory pin or port, but no logic gate
proc named_end {kind term} {
    global synthesized
    if {$kind eq "bterm"} {
        return [$term getName]
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        return "[clean [$inst getName]]/[regsub {\[\d+\]$} [[$term getMTerm] getName] {}]"
    }
    if {[is_register $master] && [dict exists $synthesized [clean [$inst getName]]]} {
        return [register_name [$inst getName]]
    }
    return ""
}

# Find the registers, memories and ports that logic connects within four levels
# Added buffers do not count as levels. Returns the bus met most often,
# preferring registers and memories to ports on a tie.
proc nearest_named {terms forward} {
    global repeaters
    set count [dict create]
    set seen [dict create]
    set frontier $terms
    for {set level 0} {$level <= 4 && [llength $frontier] && ![dict size $count]} {incr level} {
        set next {}
        while {[llength $frontier]} {
            set frontier [lassign $frontier entry]
            lassign $entry kind term
            set label [named_end $kind $term]
            if {$label ne ""} {
                dict incr count [bus_of $label]
                continue
            }
            if {$kind eq "bterm" || [dict exists $seen [$term getInst]]} {
                continue
            }
            set inst [$term getInst]
            dict set seen $inst 1
            set found {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ($forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal])} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {$forward ? [$other isInputSignal] : [$other isOutputSignal]} {
                        lappend found [list iterm $other]
                    }
                }
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq ($forward ? "OUTPUT" : "INPUT")} {
                        lappend found [list bterm $bterm]
                    }
                }
            }
            if {[dict exists $repeaters $inst]} {
                lappend frontier {*}$found
            } else {
                lappend next {*}$found
            }
        }
        set frontier $next
    }
    set best logic
    set most 0
    dict for {bus number} $count {
        if {$number > $most || ($number == $most && [string first . $best] < 0)} {
            set best $bus
            set most $number
        }
    }
    return $best
}

# Name each tree by its root net in the netlist's terms
proc root_label {key} {
    global tree_root tree_loads synthesized
    lassign [dict get $tree_root $key] kind term
    if {$kind eq "bterm"} {
        return [list port [$term getName]]
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set name [clean [$inst getName]]
    set pin [[$term getMTerm] getName]
    if {[$master getType] eq "BLOCK"} {
        return [list macro "$name/$pin"]
    }
    if {[dict exists $synthesized $name]} {
        set origin [expr {[is_register $master] ? "register" : "logic"}]
        set net [netlist_net $name $pin]
        if {![anonymous $net]} {
            return [list $origin $net]
        }
        if {$origin eq "register"} {
            return [list register [register_name $name]]
        }
    } elseif {[regexp {^(remap|split)\d+$} $name]} {
        set origin "rebuilt logic"
    } elseif {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
        set origin tie
    } elseif {[string match clkbuf_* $name]} {
        set origin "clock tree"
    } else {
        give_up "root $key of a buffer tree has no known origin"
    }
    set net [[$term getNet] getName]
    if {![anonymous $net]} {
        return [list $origin [clean $net]]
    }

    # Name logic on an unnamed net by what feeds it and what it feeds
    set loads [lmap load [dict get $tree_loads $key] { lrange $load 0 1 }]
    set source [nearest_named [list [list iterm $term]] 0]
    set target [nearest_named $loads 1]
    return [list $origin "logic from $source to $target"]
}

# Class each tree by its root and its loads
set groups {
    scan "scan controls"
    reset "resets"
    coefficient "coefficient memories"
    read_data "read data to the lanes"
    link_bus "link bus to the write ports"
    read_control "read address to the buffers"
    ports "ports"
    others "others"
}
puts ""
puts "Rules, first match wins:"
puts "  scan controls: the root is port scan_en or scan_mode"
puts "  resets: the root, or the register that logic at the root comes from, is a reset port (*_rst_n) or in a reset synchronizer (u_*_rst)"
puts "  coefficient memories: the root or a load is a pin of a coefficient memory, or a load is a register on its inputs"
puts "  read data to the lanes: the root is a B_DOUT pin of a sample buffer or a register that captures one"
puts "  link bus to the write ports: a load is an A (write) port input of a sample buffer or a register on one"
puts "  read address to the buffers: a load is a B (read) port input of a sample buffer or a register on one"
puts "  ports: the root or a load is a port"
puts "  others: every other tree"

proc group_of {key label} {
    global tree_root tree_loads role_of_master read_nets
    lassign [dict get $tree_root $key] kind term
    if {$kind eq "bterm" && [$term getName] in {scan_en scan_mode}} {
        return scan
    }
    if {[regexp {^(logic from )?(u_\w+_rst\.|\w+_rst_n( |$))} $label]} {
        return reset
    }
    set root_role ""
    set root_pin ""
    if {$kind eq "iterm" && [[[$term getInst] getMaster] getType] eq "BLOCK"} {
        set root_role [dict get $role_of_master [[[$term getInst] getMaster] getName]]
        set root_pin [[$term getMTerm] getName]
    }
    set descriptions [lmap load [dict get $tree_loads $key] { describe_load [lindex $load 0] [lindex $load 1] }]
    set touches {}
    foreach description $descriptions {
        lassign $description load_kind pin load_label stage
        if {$load_kind eq "macro"} {
            lappend touches $pin
        } elseif {$load_kind eq "register" && $stage ne ""} {
            lappend touches $stage
        } elseif {$load_kind eq "port"} {
            lappend touches port
        }
    }
    if {$root_role eq "coefficient memory" || [lsearch -glob $touches "coefficient memory*"] >= 0} {
        return coefficient
    }
    if {$root_role eq "sample buffer" && [string match *DOUT* $root_pin]} {
        return read_data
    }
    if {$kind eq "iterm" && [dict exists $read_nets [netlist_net [clean [[$term getInst] getName]] D]]} {
        return read_data
    }
    if {[lsearch -glob $touches "sample buffer A_*"] >= 0 || "A port register" in $touches} {
        return link_bus
    }
    if {[lsearch -glob $touches "sample buffer B_*"] >= 0 || "B port register" in $touches} {
        return read_control
    }
    if {$kind eq "bterm" || "port" in $touches} {
        return ports
    }
    return others
}

# Read the slow corner's limits and the wire's resistance and capacitance
set liberty_file $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set channel [open $liberty_file]
set liberty [read $channel]
close $channel
if {![regexp {default_max_transition : ([\d.]+);} $liberty -> default_slew_limit]} { give_up "no default_max_transition in $liberty_file" }
if {![regexp {default_max_fanout : (\d+);} $liberty -> fanout_limit]} { give_up "no default_max_fanout in $liberty_file" }
set channel [open $platform/setRC.tcl]
set rc_text [read $channel]
close $channel
if {![regexp {set_wire_rc -signal -resistance ([\d.eE+-]+) -capacitance ([\d.eE+-]+)} $rc_text -> wire_resistance wire_capacitance]} {
    give_up "no signal wire RC in $platform/setRC.tcl"
}

# Take a buffer's worst output transition over input slews, by load
proc cell_table {cell} {
    global liberty
    set start [string first "cell ($cell)" $liberty]
    if {$start < 0} { give_up "no cell $cell in the Liberty file" }
    set body [string range $liberty $start [string first "\n  cell (" $liberty [expr {$start + 1}]]]
    if {![regexp {max_capacitance : ([\d.]+);} $body -> cap_limit]} { give_up "no max_capacitance on $cell" }
    set worst {}
    foreach table {rise_transition fall_transition} {
        set pattern [string map [list TABLE $table] {TABLE \([^)]*\) \{\s*index_1 \("[^"]*"\);\s*index_2 \("([^"]*)"\);\s*values \(([^;]*)\);}]
        if {![regexp $pattern $body -> loads values]} { give_up "no $table table on $cell" }
        set loads [split [string map {" " ""} $loads] ,]
        foreach row [regexp -all -inline {"[^"]*"} $values] {
            set index 0
            foreach value [split [string map {"\"" "" " " ""} $row] ,] {
                if {[llength $worst] <= $index} {
                    lappend worst $value
                } elseif {$value > [lindex $worst $index]} {
                    lset worst $index $value
                }
                incr index
            }
        }
    }
    list $cap_limit $loads $worst
}

proc interpolate {xs ys x} {
    set last [expr {[llength $xs] - 1}]
    for {set i 0} {$i < $last} {incr i} {
        if {$x <= [lindex $xs [expr {$i + 1}]] || $i == $last - 1} {
            set x0 [lindex $xs $i]
            set x1 [lindex $xs [expr {$i + 1}]]
            set y0 [lindex $ys $i]
            set y1 [lindex $ys [expr {$i + 1}]]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
}

# Find how far a driver reaches within its load and a transition limit
# The far end's transition adds the wire's own, ln 9 times its Elmore delay.
proc reach {cap_limit loads slews slew_limit} {
    global wire_resistance wire_capacitance
    set length 0
    while {1} {
        set next [expr {$length + 5}]
        set load [expr {$wire_capacitance * $next + 0.005}]
        if {$load > $cap_limit} {
            break
        }
        set wire_slew [expr {log(9) * $wire_resistance * $wire_capacitance * $next * $next / 2.0}]
        set driver_slew [expr {$slews eq "" ? 0.0 : [interpolate $loads $slews $load]}]
        if {hypot($driver_slew, $wire_slew) > $slew_limit} {
            break
        }
        set length $next
    }
    return $length
}

# Read the memories' own pin limits
set pin_slew_limit [dict create]
set pin_cap_limit [dict create]
foreach memory $memories {
    set file $sram/lib/${memory}_slow_1p08V_125C.lib
    if {![file readable $file]} { give_up "no readable Liberty file $file" }
    set channel [open $file]
    set pin ""
    set memory_default ""
    while {[gets $channel line] >= 0} {
        if {[regexp {default_max_transition\s*:\s*([\d.]+)} $line -> value]} {
            set memory_default $value
        } elseif {[regexp {^\s*(pin|bus)\s*\(\s*(\w+)\s*\)} $line -> group_kind name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {max_transition\s*:\s*"?([\d.]+)} $line -> value]} {
            if {![dict exists $pin_slew_limit $memory $pin] || $value < [dict get $pin_slew_limit $memory $pin]} {
                dict set pin_slew_limit $memory $pin $value
            }
        } elseif {$pin ne "" && [regexp {max_capacitance\s*:\s*"?([\d.]+)} $line -> value]} {
            dict set pin_cap_limit $memory $pin $value
        }
    }
    close $channel
    if {$memory_default eq ""} { give_up "no default_max_transition in $file" }
    dict set pin_slew_limit $memory default $memory_default
}

proc load_slew_limit {kind term} {
    global default_slew_limit pin_slew_limit
    if {$kind eq "bterm"} {
        return $default_slew_limit
    }
    set master [[$term getInst] getMaster]
    if {[$master getType] ne "BLOCK"} {
        return $default_slew_limit
    }
    set pin [regsub {\[\d+\]$} [[$term getMTerm] getName] {}]
    set limits [dict get $pin_slew_limit [$master getName]]
    expr {[dict exists $limits $pin] ? [dict get $limits $pin] : [dict get $limits default]}
}

# Tabulate the reach of buf_1, buf_2 and buf_4 and of a memory output
# A memory output is held to its capacitance alone, because its own
# transition table is not read here.
set slew_limits [lsort -real -unique [concat $default_slew_limit {*}[lmap memory $memories {
    dict values [dict get $pin_slew_limit $memory]
}]]]
foreach strength {1 2 4} {
    lassign [cell_table sg13g2_buf_$strength] cap_limit loads slews
    foreach limit $slew_limits {
        dict set reach_of $strength $limit [reach $cap_limit $loads $slews $limit]
    }
    dict set cap_of $strength $cap_limit
}
set memory_cap [tcl::mathfunc::min {*}[concat {*}[lmap memory $memories { dict values [dict get $pin_cap_limit $memory] }]]]
foreach limit $slew_limits {
    dict set reach_of memory $limit [reach $memory_cap {} {} $limit]
}
puts ""
puts [format "Wire %.3g kohm/um and %.3g pF/um (setRC.tcl, signal), slow Liberty, fanout limit %d" \
    $wire_resistance $wire_capacitance $fanout_limit]
puts [format "%-34s %s" "reach in um at a load's slew limit" [join [lmap limit $slew_limits { format "%11s" "${limit} ns" }] ""]]
foreach strength {1 2 4} {
    puts [format "%-34s %s" "sg13g2_buf_$strength, up to [dict get $cap_of $strength] pF" \
        [join [lmap limit $slew_limits { format "%11d" [dict get $reach_of $strength $limit] }] ""]]
}
puts [format "%-34s %s" "memory output, up to $memory_cap pF" [join [lmap limit $slew_limits { format "%11d" [dict get $reach_of memory $limit] }] ""]]

# Estimate the buffers each tree needs for its length and fanout
# The tree's length is the sum of its nets' half-perimeters. The root drives
# as a buffer of its own strength (ports as buf_4, as the constraints set),
# and each added buf_2 carries the wire one reach further.
proc needed {key} {
    global tree_root tree_loads tree_wire reach_of fanout_limit default_slew_limit
    set limit $default_slew_limit
    foreach load [dict get $tree_loads $key] {
        set limit [expr {min($limit, [load_slew_limit [lindex $load 0] [lindex $load 1]])}]
    }
    lassign [dict get $tree_root $key] kind term
    if {$kind eq "bterm"} {
        set strength 4
    } elseif {[[[$term getInst] getMaster] getType] eq "BLOCK"} {
        set strength memory
    } else {
        set strength 1
        regexp {_(\d+)$} [[[$term getInst] getMaster] getName] -> strength
        set strength [expr {$strength >= 4 ? 4 : ($strength >= 2 ? 2 : 1)}]
    }
    set root_reach [dict get $reach_of $strength $limit]
    set step [dict get $reach_of 2 $limit]
    set wire [dict get $tree_wire $key]
    set for_length [expr {$wire <= $root_reach ? 0 : int(ceil(($wire - $root_reach) / $step))}]
    set count [llength [dict get $tree_loads $key]]
    set for_fanout [expr {$count <= $fanout_limit ? 0 : int(ceil(double($count - $fanout_limit) / ($fanout_limit - 1)))}]
    expr {max($for_length, $for_fanout)}
}

# Measure each tree
foreach group [dict keys $groups] {
    foreach field {trees buffers hold loads most_loads hpwl largest needed} {
        set tally($group,$field) 0
    }
    set tally($group,classes) [dict create]
    set tally($group,buses) [dict create]
    set tally($group,rows) {}
}
foreach key [dict keys $trees] {
    lassign [root_label $key] origin label
    set group [group_of $key $label]
    set buffers 0
    set hold 0
    foreach inst [dict get $trees $key] {
        set prefix [dict get $repeaters $inst]
        if {$prefix eq "hold"} {
            incr hold
        } else {
            incr buffers
        }
        dict incr tally($group,classes) $prefix
    }

    # Span the root and every load
    lassign [dict get $tree_root $key] kind term
    lassign [point $term $kind] x y
    set xs [list $x]
    set ys [list $y]
    set loads [llength [dict get $tree_loads $key]]
    foreach load [dict get $tree_loads $key] {
        lassign [point [lindex $load 1] [lindex $load 0]] x y
        lappend xs $x
        lappend ys $y
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set need [needed $key]

    incr tally($group,trees)
    incr tally($group,buffers) $buffers
    incr tally($group,hold) $hold
    incr tally($group,loads) $loads
    incr tally($group,needed) $need
    set tally($group,most_loads) [expr {max($tally($group,most_loads), $loads)}]
    set tally($group,hpwl) [expr {$tally($group,hpwl) + $hpwl}]
    set tally($group,largest) [expr {max($tally($group,largest), $hpwl)}]
    set bus [bus_of $label]
    if {![dict exists $tally($group,buses) $bus]} {
        dict set tally($group,buses) $bus {0 0 0 0}
    }
    lassign [dict get $tally($group,buses) $bus] bus_trees bus_buffers bus_hold bus_needed
    dict set tally($group,buses) $bus [list [incr bus_trees] [incr bus_buffers $buffers] [incr bus_hold $hold] [incr bus_needed $need]]
    lappend tally($group,rows) [list $label $origin $buffers $hold $loads $hpwl $need]
}

# Print each group's largest trees and busiest nets
foreach {group title} $groups {
    if {!$tally($group,trees)} {
        continue
    }
    puts ""
    puts "$title: [dict size $tally($group,buses)] nets or buses, by class [join [lmap {prefix count} $tally($group,classes) { list $prefix $count }] {, }]"
    puts [format "  %-66s %8s %6s %6s %6s %8s %7s" "largest trees, root" buffers hold loads needed "HPWL um" origin]
    foreach row [lrange [lsort -integer -decreasing -index 2 [lsort -integer -decreasing -index 3 $tally($group,rows)]] 0 9] {
        lassign $row label origin buffers hold loads hpwl need
        puts [format "  %-66s %8d %6d %6d %6d %8.0f %s" $label $buffers $hold $loads $need $hpwl $origin]
    }
    set bus_rows {}
    dict for {bus values} $tally($group,buses) {
        lappend bus_rows [concat [list $bus] $values]
    }
    puts [format "  %-66s %8s %6s %6s %6s" "busiest nets and buses" buffers hold trees needed]
    foreach row [lrange [lsort -integer -decreasing -index 2 [lsort -integer -decreasing -index 3 $bus_rows]] 0 5] {
        lassign $row bus bus_trees bus_buffers bus_hold bus_needed
        puts [format "  %-66s %8d %6d %6d %6d" $bus $bus_buffers $bus_hold $bus_trees $bus_needed]
    }
}

# Describe the hold cells
set hold_cells 0
set chained 0
set chained_cells [dict create]
set hold_masters [dict create]
dict for {inst prefix} $repeaters {
    if {$prefix ne "hold"} {
        continue
    }
    incr hold_cells
    dict incr hold_masters [[$inst getMaster] getName]
    set driver [[[signal_input $inst] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $repeaters [$driver getInst]] && [dict get $repeaters [$driver getInst]] eq "hold"} {
        incr chained
        dict set chained_cells $inst 1
    }
}

# Measure each chain of hold cells from its first cell
proc chain_length {inst} {
    global repeaters
    set longest 0
    set out [output_net $inst]
    if {$out ne "NULL"} {
        foreach iterm [$out getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [dict exists $repeaters $load] && [dict get $repeaters $load] eq "hold"} {
                set longest [expr {max($longest, [chain_length $load])}]
            }
        }
    }
    expr {$longest + 1}
}
set chains [dict create]
dict for {inst prefix} $repeaters {
    if {$prefix eq "hold" && ![dict exists $chained_cells $inst]} {
        dict incr chains [chain_length $inst]
    }
}

set depths [dict create]
set end_pins [dict create]
dict for {key loads} $tree_loads {
    foreach load $loads {
        lassign $load kind term depth
        if {!$depth} {
            continue
        }
        dict incr depths $depth
        lassign [describe_load $kind $term] load_kind pin
        switch $load_kind {
            macro { set end $pin }
            register { set end "register $pin" }
            port { set end port }
            default { set end "other cell $pin" }
        }
        dict incr end_pins $end
    }
}
puts ""
puts "hold cells: $hold_cells, of which $chained driven by another hold cell"
puts "hold cells: masters [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] { list $master $count }] {, }]"
puts "hold cells: chains by length [join [lmap length [lsort -integer [dict keys $chains]] { list $length: [dict get $chains $length] }] {, }]"
puts "hold cells: end pins by hold cells above them [join [lmap depth [lsort -integer [dict keys $depths]] { list $depth: [dict get $depths $depth] }] {, }]"
puts "hold cells: end pins [join [lmap {end count} [lsort -stride 2 -index 1 -integer -decreasing $end_pins] { list $end $count }] {, }]"

# Print the table
set design [file tail $::env(DEF)]
puts ""
puts [format "%-30s %6s %8s %6s %15s %11s %10s %7s" "group in $design" trees buffers hold "loads mean/max" "HPWL sum" "largest" needed]
foreach field {trees buffers hold loads needed} {
    set sum($field) 0
}
set sum(hpwl) 0.0
foreach {group title} $groups {
    set mean [expr {$tally($group,trees) ? double($tally($group,loads)) / $tally($group,trees) : 0.0}]
    puts [format "%-30s %6d %8d %6d %10.1f/%-4d %11.0f %10.0f %7d" $title $tally($group,trees) $tally($group,buffers) \
        $tally($group,hold) $mean $tally($group,most_loads) $tally($group,hpwl) $tally($group,largest) $tally($group,needed)]
    foreach field {trees buffers hold loads needed} {
        incr sum($field) $tally($group,$field)
    }
    set sum(hpwl) [expr {$sum(hpwl) + $tally($group,hpwl)}]
}
puts [format "%-30s %6d %8d %6d %10.1f      %11.0f %10s %7d" total $sum(trees) $sum(buffers) $sum(hold) \
    [expr {double($sum(loads)) / $sum(trees)}] $sum(hpwl) "" $sum(needed)]
puts "HPWL spans the root and the loads in um; needed is the estimate for length and fanout alone."
puts "buffer nets: PASS, $sum(buffers) buffers and $sum(hold) hold cells traced to $sum(trees) roots in $design"
