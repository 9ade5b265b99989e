# Macro and supply comparison of two revisions

set failures 0

proc verdict {name ok text} {
    global failures
    if {$ok} {
        puts [format "PASS  %-44s %s" $name $text]
    } else {
        puts [format "FAIL  %-44s %s" $name $text]
        incr failures
    }
}

proc give_up {text} {
    puts [format "FAIL  %-44s %s" read $text]
    puts "revision compare: FAIL, cannot read the layouts"
    exit 1
}

# Find the views
foreach variable {FLOW_HOME PDK_ROOT BASE_DEF FINAL_DEF} {
    if {![info exists ::env($variable)]} { give_up "$variable is not set" }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set buffer_ram RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(BUFFER_RAM)]} { set buffer_ram $::env(BUFFER_RAM) }
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
              $sram/$buffer_ram.lef $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.lef]
foreach lef $lefs {
    if {[catch {read_lef $lef} message]} { give_up "LEF $lef: $message" }
}

# Collect macros and supply shapes of one layout
# Supply vias count when either of their layers is Metal5 or TopMetal1, and
# are kept by their layers and extent, because via names are generated.
set supply_layers {Metal5 TopMetal1}

proc collect {def} {
    global supply_layers
    if {![file readable $def]} { give_up "no readable DEF at $def" }
    if {[catch {read_def $def} message]} { give_up "DEF $def: $message" }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { give_up "DEF $def holds no design" }

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
        set location [$inst getLocation]
        dict set macros [$inst getName] [list [[$inst getMaster] getName] {*}$location [$inst getOrient]]
    }

    set shapes {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} { continue }
        foreach layer $supply_layers {
            dict set shapes [list [$net getName] $layer] {}
            dict set shapes [list [$net getName] "$layer vias"] {}
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    set bottom [[$via getBottomLayer] getName]
                    set top [[$via getTopLayer] getName]
                    foreach layer $supply_layers {
                        if {$layer eq $bottom || $layer eq $top} {
                            dict lappend shapes [list [$net getName] "$layer vias"] [list $bottom $top {*}$extent]
                        }
                    }
                } else {
                    set layer [[$box getTechLayer] getName]
                    if {$layer in $supply_layers} {
                        dict lappend shapes [list [$net getName] $layer] [list {*}$extent [$box getWireShapeType]]
                    }
                }
            }
        }
    }

    set micron [$block getDbUnitsPerMicron]
    puts "read $def: [dict size $macros] macros, [dict size $shapes] supply shape groups"
    odb::dbChip_destroy [[ord::get_db] getChip]
    return [list $macros $shapes $micron]
}

lassign [collect $::env(BASE_DEF)] base_macros base_shapes micron
lassign [collect $::env(FINAL_DEF)] final_macros final_shapes final_micron
verdict "database units" [expr {$micron == $final_micron}] "$micron and $final_micron per micron"

# Compare every macro
verdict "macro count" [expr {[dict size $base_macros] > 0 && [dict size $base_macros] == [dict size $final_macros]}] \
    "[dict size $base_macros] in the base, [dict size $final_macros] in the final revision"
foreach name [lsort [dict keys $base_macros]] {
    set base [dict get $base_macros $name]
    lassign $base master x y orient
    set place [format "%s at %.3f %.3f %s" $master [expr {$x / double($micron)}] [expr {$y / double($micron)}] $orient]
    if {![dict exists $final_macros $name]} {
        verdict "macro $name" 0 "$place, missing in the final revision"
        continue
    }
    set final [dict get $final_macros $name]
    if {$final eq $base} {
        verdict "macro $name" 1 $place
    } else {
        lassign $final master x y orient
        verdict "macro $name" 0 [format "%s, now %s at %.3f %.3f %s" $place $master \
            [expr {$x / double($micron)}] [expr {$y / double($micron)}] $orient]
    }
}
foreach name [lsort [dict keys $final_macros]] {
    if {![dict exists $base_macros $name]} {
        verdict "macro $name" 0 "only in the final revision"
    }
}

# Compare the supply shapes on Metal5 and TopMetal1
# An empty group in the base means that the wrong layout was read, so it fails.
proc only_in {these those} {
    set seen [dict create]
    foreach shape $those { dict set seen $shape 1 }
    return [lmap shape $these { expr {[dict exists $seen $shape] ? [continue] : $shape} }]
}

set nets [lsort -unique [lmap key [dict keys $base_shapes] { lindex $key 0 }]]
verdict "supply nets" [expr {[llength $nets] >= 2}] "[llength $nets] in the base: [join $nets {, }]"
foreach key [lsort [dict keys $base_shapes]] {
    lassign $key net layer
    set base [lsort [dict get $base_shapes $key]]
    set name "supply $net $layer"
    if {![dict exists $final_shapes $key]} {
        verdict $name 0 "[llength $base] shapes in the base, net missing in the final revision"
        continue
    }
    set final [lsort [dict get $final_shapes $key]]
    if {[llength $base] == 0} {
        verdict $name 0 "no shapes in the base"
    } elseif {$base eq $final} {
        verdict $name 1 "[llength $base] shapes equal"
    } else {
        set only_base [only_in $base $final]
        set only_final [only_in $final $base]
        verdict $name 0 "[llength $base] shapes in the base, [llength $final] in the final revision,\
            [llength $only_base] only in the base, [llength $only_final] only in the final"
        foreach shape [lrange $only_base 0 2] { puts "      base only:  $shape" }
        foreach shape [lrange $only_final 0 2] { puts "      final only: $shape" }
    }
}
foreach key [lsort [dict keys $final_shapes]] {
    if {![dict exists $base_shapes $key]} {
        verdict "supply [join $key]" 0 "net only in the final revision"
    }
}

if {$failures > 0} {
    puts "revision compare: FAIL, $failures items differ"
    exit 1
}
puts "revision compare: PASS"
exit 0
