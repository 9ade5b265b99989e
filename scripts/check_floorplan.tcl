# Floorplan and scan check of cpri_dfr

set failures 0

proc verdict {name ok text} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $text]
    } else {
        puts [format "FAIL  %-22s %s" $name $text]
        incr failures
    }
}

proc give_up {text} {
    puts "FAIL  read                   $text"
    puts "floorplan check: cannot read the design"
    exit 1
}

# Expand make references from the settings and the environment
# PROJECT_ROOT falls back to this checkout, as the flow is given it.
set project_root [file dirname [file dirname [file normalize [info script]]]]
proc expand {text} {
    global settings project_root
    for {set round 0} {[regexp {\$\(([A-Za-z_0-9]+)\)} $text reference name]} {incr round} {
        if {$round > 20} { error "references nest too deep in $text" }
        if {[dict exists $settings $name]} {
            set value [dict get $settings $name]
        } elseif {[info exists ::env($name)]} {
            set value $::env($name)
        } elseif {$name eq "PROJECT_ROOT"} {
            set value $project_root
        } else {
            error "\$($name) is not set"
        }
        set text [string map [list $reference $value] $text]
    }
    return $text
}

# Read one settings file and the files it includes
# An include is read where it stands, so that later lines override it as in make.
proc read_settings {config} {
    global settings included
    if {[llength $included] > 8} { give_up "includes nest deeper than 8 at $config" }
    if {[catch {open $config} file]} { give_up "no flow settings at $config" }
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
        if {[regexp {^\s*include\s+(.*?)\s*$} $line -> targets]} {
            foreach target $targets {
                if {[catch {expand $target} path]} { give_up "$config: include $target: $path" }
                lappend included $path
                read_settings $path
            }
        } elseif {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*([:?]?)=\s*(.*?)\s*$} $line -> key kind value]} {
            if {$kind ne "?" || ![dict exists $settings $key]} { dict set settings $key $value }
        }
    }
}

# Read the flow's settings
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set settings {}
set included {}
read_settings $config
puts "settings from $config[expr {[llength $included] ? ", including [join $included {, }]" : ""}]"

# Take the delay buffer macro as the flow does
# The settings file wins over the environment, as in make, so a different
# name in the environment means that the wrong settings were given.
set buffer_ram RM_IHPSG13_2P_512x32_c2_bm_bist
if {[dict exists $settings BUFFER_RAM]} {
    if {[catch {expand [dict get $settings BUFFER_RAM]} buffer_ram]} { give_up "BUFFER_RAM: $buffer_ram" }
    if {[info exists ::env(BUFFER_RAM)] && $::env(BUFFER_RAM) ne $buffer_ram} {
        give_up "BUFFER_RAM is $::env(BUFFER_RAM) in the environment and $buffer_ram in $config"
    }
} elseif {[info exists ::env(BUFFER_RAM)]} {
    set buffer_ram $::env(BUFFER_RAM)
}

# Pick the plan of this delay buffer
# The long-reach derivative stands its coefficient memories at the core's
# north and south edges in the east strip, and must carry the spare islands
# and revision cells of release 1.3.
set plans {
    RM_IHPSG13_2P_512x32_c2_bm_bist {coefficients east_column spares optional}
    RM_IHPSG13_2P_1024x32_c2_bm_bist {coefficients east_strip spares required}
}
if {![dict exists $plans $buffer_ram]} { give_up "no floorplan plan for the delay buffer $buffer_ram" }
set plan [dict get $plans $buffer_ram]

# Read the layout
foreach variable {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($variable)]} { give_up "$variable is not set" }
}
if {![info exists ::env(DEF)]} { give_up "no DEF given" }
if {![file readable $::env(DEF)]} { give_up "no readable DEF at $::env(DEF)" }
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
              $sram/$buffer_ram.lef $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.lef]
foreach lef $lefs {
    if {[catch {read_lef $lef} message]} { give_up "LEF $lef: $message" }
}
if {[catch {read_def $::env(DEF)} message]} { give_up "DEF $::env(DEF): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "DEF $::env(DEF) holds no design" }
puts "layout from $::env(DEF)"

set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($micron)}]
set die_y0 [expr {[$die yMin] / double($micron)}]
set die_x1 [expr {[$die xMax] / double($micron)}]
set die_y1 [expr {[$die yMax] / double($micron)}]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {$core_area <= 0} { give_up "the DEF has no core rows" }

# Outline
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
verdict outline [expr {abs($aspect - 1.5) <= 0.015}] \
    [format "die %.2f x %.2f um, aspect %.3f (3:2)" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]

# Sort the instances
set buffers {}
set coefficient_rams {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron) / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set name [$inst getName]
        if {[$master getName] eq $buffer_ram && [regexp {g_buf\\?\[(\d+)} $name -> index]} {
            dict set buffers $index $inst
        } elseif {[string match RM_IHPSG13_1P_64x64* [$master getName]] && [regexp {g_lane\\?\[(\d+)} $name -> index]} {
            dict set coefficient_rams $index $inst
        } else {
            verdict macros 0 "$name ([$master getName]) is no macro of the plan"
        }
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# Require a placed design
set loose_cells [lmap inst $cells { expr {[$inst getPlacementStatus] in {NONE UNPLACED} ? [$inst getName] : [continue]} }]
verdict cells_placed [expr {![llength $loose_cells] && [llength $cells]}] \
    [expr {[llength $loose_cells] ? "[llength $loose_cells] of [llength $cells] cells not placed, so the keep-outs are not fully judged" : "[llength $cells] cells placed"}]

# Utilization, cells and macros over the core
puts [format "INFO  %-22s %.1f%% (%d cells %.3f mm2, macros %.3f mm2, core %.3f mm2; fill, taps and decaps left out)" \
    utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [llength $cells] \
    [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}]]

# Find the macros
set found [expr {[lsort -integer [dict keys $buffers]] eq {0 1 2 3 4 5 6 7} && [lsort -integer [dict keys $coefficient_rams]] eq {0 1}}]
verdict macros $found "[dict size $buffers] delay buffers, [dict size $coefficient_rams] coefficient memories"
if {!$found} {
    puts "floorplan check: $failures failed"
    exit 1
}

set boxes {}
foreach inst [concat [dict values $buffers] [dict values $coefficient_rams]] {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
                                        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

# Place macros inside the core
set outside {}
set unplaced {}
dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} { lappend outside $name }
}
foreach inst [concat [dict values $buffers] [dict values $coefficient_rams]] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend unplaced [$inst getName] }
}
verdict macro_placed [expr {![llength $unplaced]}] [expr {[llength $unplaced] ? "[llength $unplaced] not placed ([join [lrange $unplaced 0 2] {, }])" : "all ten placed"}]
verdict macro_in_core [expr {![llength $outside]}] [expr {[llength $outside] ? "[llength $outside] outside the core ([join [lrange $outside 0 2] {, }])" : "all ten inside the core"}]

# Check macro overlaps
set overlaps {}
set names [dict keys $boxes]
for {set first 0} {$first < [llength $names]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $names]} {incr second} {
        lassign [dict get $boxes [lindex $names $first]] ax0 ay0 ax1 ay1
        lassign [dict get $boxes [lindex $names $second]] bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { lappend overlaps "[lindex $names $first] and [lindex $names $second]" }
    }
}
verdict macro_overlap [expr {![llength $overlaps]}] [expr {[llength $overlaps] ? "[llength $overlaps] pairs ([join [lrange $overlaps 0 2] {; }])" : "none"}]

# Group the buffers into rows and columns
# Positions within 2 um of each other count as one row or column, which allows for snapping to the sites.
proc cluster {positions} {
    set groups {}
    set start -Inf
    foreach {index position} [lsort -real -stride 2 -index 1 $positions] {
        if {$position - $start > 2.0} {
            set start $position
        }
        dict lappend groups [expr {round($start)}] $index
    }
    return $groups
}
set rows [cluster [concat {*}[lmap {index inst} $buffers { list $index [lindex [dict get $boxes [$inst getName]] 1] }]]]
set columns [cluster [concat {*}[lmap {index inst} $buffers { list $index [lindex [dict get $boxes [$inst getName]] 0] }]]]
set row_keys [lsort -integer -decreasing [dict keys $rows]]
set column_keys [lsort -integer [dict keys $columns]]
set grid_ok [expr {[llength $row_keys] == 4 && [llength $column_keys] == 2}]
set row_members [lmap key $row_keys { lsort -integer [dict get $rows $key] }]
verdict macro_rows [expr {$grid_ok && $row_members eq {{0 1} {2 3} {4 5} {6 7}}}] \
    "buffers by row from north: [join $row_members { | }] in [llength $column_keys] columns"
if {!$grid_ok} {
    puts "floorplan check: $failures failed"
    exit 1
}

# Derive the bands and gaps
proc row_edges {indices} {
    global buffers boxes
    set bottom Inf
    set top -Inf
    set left Inf
    set right -Inf
    foreach index $indices {
        lassign [dict get $boxes [[dict get $buffers $index] getName]] x0 y0 x1 y1
        set bottom [expr {min($bottom, $y0)}]
        set top [expr {max($top, $y1)}]
        set left [expr {min($left, $x0)}]
        set right [expr {max($right, $x1)}]
    }
    list $left $bottom $right $top
}
lassign [row_edges {0 1}] row1_x0 row1_y0 row1_x1 row1_y1
lassign [row_edges {2 3}] row2_x0 row2_y0 row2_x1 row2_y1
lassign [row_edges {4 5}] row3_x0 row3_y0 row3_x1 row3_y1
lassign [row_edges {6 7}] row4_x0 row4_y0 row4_x1 row4_y1
set west_indices [dict get $columns [lindex $column_keys 0]]
set east_indices [dict get $columns [lindex $column_keys 1]]
lassign [row_edges $west_indices] west_x0 - west_x1 -
lassign [row_edges $east_indices] east_x0 - east_x1 -

# Orient pins to the channels
# The SRAMs have every signal pin on the bottom edge, so R0 and MY face south and MX and R180 face north.
set facing {R0 S MY S MX N R180 N}
set wanted {}
foreach index {0 1 4 5} { dict set wanted [[dict get $buffers $index] getName] N }
foreach index {2 3 6 7} { dict set wanted [[dict get $buffers $index] getName] S }
dict set wanted [[dict get $coefficient_rams 0] getName] S
dict set wanted [[dict get $coefficient_rams 1] getName] N
set wrong {}
dict for {name side} $wanted {
    set orient [[$block findInst $name] getOrient]
    set actual [expr {[dict exists $facing $orient] ? [dict get $facing $orient] : "none"}]
    if {$actual ne $side} { lappend wrong "$name is $orient (pins face $actual, want $side)" }
}
verdict macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {; }] : "pins of all ten face their channels"}]

# Place coefficient memories at the north and south edges
set misplaced {}
if {[dict get $plan coefficients] eq "east_column"} {

    # Stand them over and under the east column
    lassign [dict get $boxes [[dict get $coefficient_rams 0] getName]] x0 y0 x1 y1
    if {$y0 < $row1_y1 || $x1 <= $east_x0 || $x0 >= $east_x1} { lappend misplaced "coefficient memory 0 is not north of row 1 over the east column" }
    lassign [dict get $boxes [[dict get $coefficient_rams 1] getName]] x0 y0 x1 y1
    if {$y1 > $row4_y0 || $x1 <= $east_x0 || $x0 >= $east_x1} { lappend misplaced "coefficient memory 1 is not south of row 4 under the east column" }
    set placed_text "north and south edges, over the east column"
} else {

    # Stand them on the core edges of the east strip
    # They must leave the outer channels their full height, so each stands east of the buffer columns and on
    # the core edge itself, with 0.5 um for snapping.
    lassign [dict get $boxes [[dict get $coefficient_rams 0] getName]] x0 y0 x1 y1
    if {$x0 < $east_x1 || abs($y1 - $core_y1) > 0.5} { lappend misplaced [format "coefficient memory 0 at %.2f %.2f is not at the core's north edge east of the buffers" $x0 $y0] }
    lassign [dict get $boxes [[dict get $coefficient_rams 1] getName]] x0 y0 x1 y1
    if {$x0 < $east_x1 || abs($y0 - $core_y0) > 0.5} { lappend misplaced [format "coefficient memory 1 at %.2f %.2f is not at the core's south edge east of the buffers" $x0 $y0] }
    set placed_text "north and south core edges, in the east strip"
}
verdict coefficient_memories [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join $misplaced {; }] : $placed_text}]

# Check the keep-out widths
# The gaps carry the clock trunks, so each must keep its 30 um; 0.5 um is allowed for snapping to the sites.
set gap_upper [expr {$row1_y0 - $row2_y1}]
set gap_lower [expr {$row3_y0 - $row4_y1}]
set gap_column [expr {$east_x0 - $west_x1}]
verdict keepout_width [expr {min($gap_upper, $gap_lower, $gap_column) >= 29.5}] \
    [format "back-to-back gaps %.2f and %.2f um, column gap %.2f um (30 um each)" $gap_upper $gap_lower $gap_column]

# Keep standard cells out of the gaps
# Clock buffers and trunk cells belong there, and so do fill and taps, so only cells that drive no clock net are counted.
set keepouts [list \
    [list back_to_back_north [expr {min($row1_x0, $row2_x0)}] $row2_y1 [expr {max($row1_x1, $row2_x1)}] $row1_y0] \
    [list back_to_back_south [expr {min($row3_x0, $row4_x0)}] $row4_y1 [expr {max($row3_x1, $row4_x1)}] $row3_y0] \
    [list column_gap $west_x1 $row4_y0 $east_x0 $row1_y1]]
set intruders {}
foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($micron)}]
    set y0 [expr {[$box yMin] / double($micron)}]
    set x1 [expr {[$box xMax] / double($micron)}]
    set y1 [expr {[$box yMax] / double($micron)}]
    foreach keepout $keepouts {
        lassign $keepout region kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} { dict lappend intruders $region [$inst getName] }
    }
}
set listing [lmap {region names} $intruders { format "%s: %d (%s)" $region [llength $names] [join [lrange $names 0 2] ", "] }]
verdict keepout_cells [expr {![dict size $intruders]}] [expr {[dict size $intruders] ? [join $listing {; }] : "no logic in the three gaps"}]

# Expected side of every signal port
# Chains 0 to 6 belong to the link clock and leave on the west edge, chains 7 to 15 to the local clock on the south edge.
proc wanted_side {name} {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> - chain]} { return [expr {$chain <= 6 ? "W" : "S"}] }
    foreach {pattern side} {lnk_* W ulk_* N smp_* E frm_* S loc_* S scan_* S} {
        if {[string match $pattern $name]} { return $side }
    }
    return ""
}

# Check pin sides and layers
set metal5 [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set wrong_side {}
set wrong_place {}
set high_pins {}
set supply_layers {}
set unplaced_pins {}
set port_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes_of_pin {}
    foreach bpin [$bterm getBPins] { lappend boxes_of_pin {*}[$bpin getBoxes] }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes_of_pin { dict set supply_layers [[$box getTechLayer] getName] 1 }
        continue
    }
    incr port_count
    if {![llength $boxes_of_pin]} {
        lappend unplaced_pins $name
        continue
    }
    set box [lindex $boxes_of_pin 0]
    foreach any $boxes_of_pin {
        if {[[$any getTechLayer] getRoutingLevel] > $metal5} { lappend high_pins $name }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set distances [list W [expr {$x - $die_x0}] E [expr {$die_x1 - $x}] S [expr {$y - $die_y0}] N [expr {$die_y1 - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set expected [wanted_side $name]
    if {$side ne $expected} {
        lappend wrong_side "$name on $side (want $expected)"
        continue
    }

    # Place clock and uplink pins at their ends
    if {$name eq "lnk_clk" && $y < $die_y0 + 2.0 * ($die_y1 - $die_y0) / 3.0} { lappend wrong_place "lnk_clk is not at the north end" }
    if {$name eq "loc_clk" && $x > $west_x0} { lappend wrong_place "loc_clk is not west of the buffer columns" }
    if {[string match ulk_* $name] && $x > $west_x0} { lappend wrong_place "$name is not west of the buffer columns" }
    if {[string match smp_* $name] && abs($y - ($die_y0 + $die_y1) / 2.0) > ($die_y1 - $die_y0) / 6.0} { lappend wrong_place "$name is not in the middle third" }
}
verdict pins_placed [expr {![llength $unplaced_pins] && $port_count > 0}] \
    [expr {[llength $unplaced_pins] ? "no pin: [join [lrange $unplaced_pins 0 5] {, }]" : "$port_count signal ports"}]
verdict pin_sides [expr {![llength $wrong_side]}] [expr {[llength $wrong_side] ? [join [lrange $wrong_side 0 5] {; }] : "every port on its interface's edge"}]
verdict pin_ends [expr {![llength $wrong_place]}] [expr {[llength $wrong_place] ? [join [lrange $wrong_place 0 5] {; }] : "clocks, uplink and samples where the plan puts them"}]

# Keep signals on Metal1 to Metal5
set routing_ok 1
set routing_text {}
if {![dict exists $settings MAX_ROUTING_LAYER]} {
    set routing_ok 0
    lappend routing_text "MAX_ROUTING_LAYER is not set"
}
foreach key {MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
    if {![dict exists $settings $key]} continue
    set layer [[ord::get_db_tech] findLayer [dict get $settings $key]]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $metal5} {
        set routing_ok 0
        lappend routing_text "$key = [dict get $settings $key]"
    }
}
if {[llength $high_pins]} {
    set routing_ok 0
    lappend routing_text "pins above Metal5: [join [lsort -unique $high_pins] {, }]"
}

# Read the layers of routed signal wires
set decoder [odb::dbWireDecoder]
set high_nets {}
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } else {
            set layer [$decoder getLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $metal5} {
            lappend high_nets [$net getName]
            break
        }
    }
}
if {[llength $high_nets]} {
    set routing_ok 0
    lappend routing_text "[llength $high_nets] nets above Metal5 ([join [lrange $high_nets 0 2] {, }])"
}
verdict signal_layers $routing_ok [expr {$routing_ok ? "settings and $port_count pins on Metal5 or below, $routed routed nets checked" : [join $routing_text {; }]}]

# Put supply pins on TopMetal1 and nothing on TopMetal2
set supply_pin_layers [lsort [dict keys $supply_layers]]
verdict supply_pins [expr {$supply_pin_layers eq "TopMetal1"}] \
    [expr {[llength $supply_pin_layers] ? "supply pins on [join $supply_pin_layers {, }]" : "no supply pins"}]
set top_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$sbox getTechLayer]
            }
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} { incr top_shapes }
        }
    }
}
verdict topmetal2_free [expr {$top_shapes == 0}] "$top_shapes supply shapes on TopMetal2"

# Collect the flops
# A flop is a cell with CLK and Q, and a scan flop has SCD and SCE as well.
# Spare flops go by their name and are judged apart.
set flops {}
set plain_flops {}
set spare_flops {}
foreach inst $cells {
    set pins [lmap mterm [[$inst getMaster] getMTerms] { $mterm getName }]
    if {"CLK" ni $pins || "Q" ni $pins} continue
    if {[regexp {^spare_\d+_ff_(lnk|loc)$} [$inst getName]]} {
        lappend spare_flops $inst
    } elseif {"SCD" in $pins && "SCE" in $pins} {
        lappend flops $inst
    } else {
        lappend plain_flops [$inst getName]
    }
}
verdict scan_flops [expr {![llength $plain_flops] && [llength $flops]}] \
    "[llength $flops] scan flops, [llength $plain_flops] plain flops[expr {[llength $plain_flops] ? " ([join [lrange $plain_flops 0 2] {, }])" : ""}]"

# Trace a pin back through buffers and clock gates to its port
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inputs [lmap iterm [[$driver getInst] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        set clock [lsearch -inline [lmap iterm $inputs { expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]} }] *]
        if {$clock ne ""} {
            set net [$clock getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Follow a net through buffers to the pins it feeds
proc fed_pins {net} {
    set found {}
    set waiting [list $net]
    set seen {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set signals [lmap other [$inst getITerms] { expr {[$other isInputSignal] || [$other isOutputSignal] ? $other : [continue]} }]
            set outputs [lmap other $signals { expr {[$other isOutputSignal] ? $other : [continue]} }]
            if {[llength $signals] == 2 && [llength $outputs] == 1} {
                lappend waiting [[lindex $outputs 0] getNet]
            } else {
                lappend found [list pin $iterm]
            }
        }
    }
    return $found
}

# Find each flop's clock and the synchronizer first stages
# A first stage is a flop fed through buffers alone from a flop of the other clock, or a flop that takes a constant
# 1 and its reset from a reset port. Names of cdc_sync and rst_sync first stages count as well.
set domain {}
foreach inst $flops {
    dict set domain $inst [source_port [[$inst findITerm CLK] getNet]]
}
proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set outputs [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1 || [llength $outputs] != 1} { return $driver }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set first_stages {}
foreach inst $flops {
    set name [$inst getName]
    if {[regexp {(^|[./])meta(\\?\[|_|$|\.)} $name] || [regexp {u_l(nk|oc)_rst[./].*stages\\?\[0} $name]} {
        dict set first_stages $inst 1
        continue
    }
    set driver [driver_through_buffers [[$inst findITerm D] getNet]]
    if {$driver ne "" && [dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $inst]} {
        dict set first_stages $inst 1
    }
    set reset [$inst findITerm RESET_B]
    if {$driver ne "" && [string match *tiehi* [[$driver getMaster] getName]] && $reset ne "NULL"
        && [source_port [$reset getNet]] in {lnk_rst_n loc_rst_n}} {
        dict set first_stages $inst 1
    }
}
puts "      [dict size $first_stages] synchronizer first stages found"
set unclocked [lmap inst $flops { expr {[dict get $domain $inst] in {lnk_clk loc_clk} ? [continue] : [$inst getName]} }]
verdict flop_clocks [expr {![llength $unclocked]}] \
    [expr {[llength $unclocked] ? "[llength $unclocked] flops reach neither clock port ([join [lrange $unclocked 0 2] {, }])" : "every scan flop traced to lnk_clk or loc_clk"}]
set link_flops [llength [lsearch -all -exact [dict values $domain] lnk_clk]]
set local_flops [llength [lsearch -all -exact [dict values $domain] loc_clk]]
puts "      $link_flops flops on lnk_clk, $local_flops on loc_clk"

# Judge the spare flops against the plan
# Each has its clock, data, scan and reset inputs on tie cells and no load, so
# it is on no chain. Every other flop must lie within the plan's reach of a
# spare flop of its own clock, which the spare flop's name gives. A flop that
# a fix took, named in the fix's map (TAKEN), must instead be clocked from its
# clock, drive a load and keep its scan inputs tied; the reach is judged over
# every island's flop, and the reach of the free ones is reported.
set spare_reach_um 200.0
set taken {}
if {[info exists ::env(TAKEN)] && $::env(TAKEN) ne ""} {
    set channel [open $::env(TAKEN)]
    foreach line [split [read $channel] "\n"] {
        set name [lindex [split $line "\t"] 3]
        if {[regexp {^spare_\d+_ff_(lnk|loc)$} $name]} { lappend taken $name }
    }
    close $channel
    puts "      [llength $taken] spare flops taken by the fix in $::env(TAKEN)"
}
proc tied_to {iterm kind} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [string match "*tie$kind" [[[$other getInst] getMaster] getName]] }
    }
    return 0
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
if {![llength $spare_flops] && [dict get $plan spares] eq "required"} {
    verdict spare_flops 0 "no spare flops in this layout, which its plan requires"
} elseif {![llength $spare_flops]} {
    puts "      no spare flops in this layout: spare_flops and spare_reach not judged"
} else {
    set spare_faults {}
    set spares_by_clock {lnk_clk {} loc_clk {}}
    set free_by_clock {lnk_clk {} loc_clk {}}
    set used 0
    foreach inst $spare_flops {
        regexp {_ff_(lnk|loc)$} [$inst getName] -> short
        set clock ${short}_clk
        set faults {}
        set q [[$inst findITerm Q] getNet]
        set loaded [expr {$q ne "NULL" && ([llength [$q getITerms]] > 1 || [llength [$q getBTerms]])}]
        foreach pin {SCD SCE} {
            if {![tied_to [$inst findITerm $pin] lo]} { lappend faults "$pin not on a tie-low cell" }
        }
        if {[$inst getName] in $taken} {
            incr used
            if {[source_port [[$inst findITerm CLK] getNet]] ne $clock} { lappend faults "CLK not on $clock" }
            foreach pin {D} {
                if {[tied_to [$inst findITerm $pin] lo] || [tied_to [$inst findITerm $pin] hi]} {
                    lappend faults "$pin still tied"
                }
            }
            if {!$loaded} { lappend faults "Q has no load" }
        } else {
            foreach pin {CLK D} {
                if {![tied_to [$inst findITerm $pin] lo]} { lappend faults "$pin not on a tie-low cell" }
            }
            if {![tied_to [$inst findITerm RESET_B] hi]} { lappend faults "RESET_B not on a tie-high cell" }
            if {$loaded} { lappend faults "Q has a load" }
        }
        if {[llength $faults]} {
            lappend spare_faults "[$inst getName]: [join $faults {, }]"
        } else {
            dict lappend spares_by_clock $clock [centre $inst]
            if {[$inst getName] ni $taken} { dict lappend free_by_clock $clock [centre $inst] }
        }
    }
    if {$used != [llength $taken]} {
        lappend spare_faults "[expr {[llength $taken] - $used}] flops of the fix's map are no spare flops of this layout"
    }
    verdict spare_flops [expr {![llength $spare_faults]}] \
        [expr {[llength $spare_faults] ? "[llength $spare_faults] spare flops against the plan ([join [lrange $spare_faults 0 2] {; }])" : ($used ? "[llength $spare_flops] spare flops, [expr {[llength $spare_flops] - $used}] with inputs and clocks tied and no load, $used taken by the fix and clocked, off the chains" : "[llength $spare_flops] spare flops, inputs and clocks tied, no load")}]
    set micron [$block getDbUnitsPerMicron]

    # Find the farthest register of each clock from the given spare places
    proc reach {places_by_clock flops domain micron limit} {
        set text {}
        set far 0
        foreach clock {lnk_clk loc_clk} {
            set worst 0.0
            set worst_name ""
            foreach inst $flops {
                if {[dict get $domain $inst] ne $clock} continue
                lassign [centre $inst] x y
                set nearest 1e18
                foreach place [dict get $places_by_clock $clock] {
                    lassign $place sx sy
                    set nearest [expr {min($nearest, abs($sx - $x) + abs($sy - $y))}]
                }
                set nearest [expr {$nearest / $micron}]
                if {$nearest > $worst} {
                    set worst $nearest
                    set worst_name [$inst getName]
                }
                if {$nearest > $limit} { incr far }
            }
            lappend text [format "%s %.1f um (%s)" $clock $worst $worst_name]
        }
        list $far [join $text {, }]
    }
    lassign [reach $spares_by_clock $flops $domain $micron $spare_reach_um] far reach_text
    verdict spare_reach [expr {$far == 0}] \
        "farthest register from a spare flop of its clock: $reach_text; $far beyond $spare_reach_um um"
    if {$used} {
        lassign [reach $free_by_clock $flops $domain $micron $spare_reach_um] far_free free_text
        puts "      from the spare flops left free: $free_text; $far_free beyond $spare_reach_um um"
    }
}

# Judge the revision cells
# Each bit of ID's revision field has a tie-high and a tie-low cell side by
# side in one row, and exactly one of the two drives loads.
set pairs {}
foreach inst [$block getInsts] {
    if {[regexp {^u_ctrl\.u_rev\.g_bit\\?\[(\d+)\\?\]\.u_(hi|lo)$} [$inst getName] -> bit side]} {
        dict set pairs $bit $side $inst
    }
}
if {![dict size $pairs] && [dict get $plan spares] eq "required"} {
    verdict revision_cells 0 "no revision cells in this layout, which its plan requires"
} elseif {![dict size $pairs]} {
    puts "      no revision cells in this layout: revision_cells not judged"
} else {
    set revision_faults {}
    set value 0
    for {set bit 0} {$bit < 8} {incr bit} {
        if {![dict exists $pairs $bit hi] || ![dict exists $pairs $bit lo]} {
            lappend revision_faults "bit $bit lacks a cell"
            continue
        }
        set high [dict get $pairs $bit hi]
        set low [dict get $pairs $bit lo]
        set high_box [$high getBBox]
        set low_box [$low getBBox]
        if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
            lappend revision_faults "bit $bit cells not side by side"
        }
        set loads {}
        foreach {inst pin} [list $high L_HI $low L_LO] {
            set net [[$inst findITerm $pin] getNet]
            lappend loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
        }
        lassign $loads high_loads low_loads
        if {($high_loads > 0) == ($low_loads > 0) || $high_loads > 8 || $low_loads > 8} {
            lappend revision_faults "bit $bit has loads $high_loads high and $low_loads low"
        }
        set value [expr {$value | (($high_loads > 0) << $bit)}]
    }
    verdict revision_cells [expr {![llength $revision_faults]}] \
        [expr {[llength $revision_faults] ? [join $revision_faults {; }] : [format "8 pairs side by side, the field reads 0x%02x" $value]}]
}

# Tie every scan enable to scan_en
set loose_enables [lmap inst $flops { expr {[source_port [[$inst findITerm SCE] getNet]] eq "scan_en" ? [continue] : [$inst getName]} }]
verdict scan_enable [expr {![llength $loose_enables]}] \
    [expr {[llength $loose_enables] ? "[llength $loose_enables] scan enables not on scan_en ([join [lrange $loose_enables 0 2] {, }])" : "every SCE on scan_en"}]

# Trace the chains
set stitched 0
set chain_faults {}
set on_chain {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] is missing"
        continue
    }
    set clock [expr {$chain <= 6 ? "lnk_clk" : "loc_clk"}]
    set members {}
    set net [$port getNet]
    set ending ""
    while {1} {
        set next [lmap item [fed_pins $net] {
            lassign $item kind what
            expr {($kind eq "port" ? [string match {scan_out*} $what] : [[$what getMTerm] getName] eq "SCD") ? $item : [continue]}
        }]
        if {[llength $next] != 1} {
            set ending [expr {[llength $next] ? "forks to [llength $next] places" : "ends nowhere"}]
            break
        }
        lassign [lindex $next 0] kind what
        if {$kind eq "port"} {
            set ending $what
            break
        }
        set inst [$what getInst]
        if {[dict exists $on_chain $inst]} {
            set ending "meets [$inst getName] twice"
            break
        }
        dict set on_chain $inst $chain
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {![llength $members]} {
        if {$ending ne "ends nowhere"} { lappend chain_faults "chain $chain $ending" }
        continue
    }
    incr stitched

    # Judge one chain
    if {$ending ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain $ending" }
    set clocks [lsort -unique [lmap inst $members { dict get $domain $inst }]]
    if {$clocks ne $clock} { lappend chain_faults "chain $chain runs on [join $clocks { and }] (want $clock)" }
    foreach {end inst} [list start [lindex $members 0] end [lindex $members end]] {
        if {[dict exists $first_stages $inst]} { lappend chain_faults "chain $chain ${end}s on synchronizer first stage [$inst getName]" }
    }
    puts [format "      chain %-2d %-8s %5d flops, %s to %s" $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# Judge the chains together
if {$stitched == 0} {
    verdict scan_chains 0 "not stitched: no scan_in port reaches a scan input[expr {[llength $chain_faults] ? " ([join $chain_faults {; }])" : ""}]"
} else {
    set missed [expr {[llength $flops] - [dict size $on_chain]}]
    if {$missed} { lappend chain_faults "$missed scan flops on no chain" }
    if {$stitched != 16} { lappend chain_faults "$stitched chains stitched of 16" }
    verdict scan_chains [expr {![llength $chain_faults]}] \
        [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] {; }] : "16 chains, one clock each, [dict size $on_chain] flops, no end on a first stage"}]
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
exit 0
