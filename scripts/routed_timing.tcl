# Routed timing of cpri_dfr at one corner

proc give_up {text} {
    puts "FAIL  $text"
    puts "routed timing: cannot time the layout"
    exit 2
}

# Check the arguments
foreach variable {FLOW_HOME PDK_ROOT DEF SDC CORNER RULES REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { give_up "$variable is not set" }
}
foreach variable {DEF SDC RULES} {
    if {![file readable $::env($variable)]} { give_up "no readable $variable at $::env($variable)" }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} { give_up "corner $corner is neither slow nor fast" }

# Read the libraries of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set buffer_ram RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(BUFFER_RAM)]} { set buffer_ram $::env(BUFFER_RAM) }
set macros [list $buffer_ram RM_IHPSG13_1P_64x64_c2_bm_bist]
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
foreach library [list $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib \
                     {*}[lmap macro $macros {set _ $sram/lib/${macro}_[lindex $suffix 1].lib}]] {
    if {[catch {read_liberty $library} message]} { give_up "Liberty $library: $message" }
}

# Read the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
if {[catch {read_def $::env(DEF)} message]} { give_up "DEF $::env(DEF): $message" }

# Extract, then scale the capacitance to the corner
# The slow corner takes the maximum and the fast corner the minimum RC, 12%
# of capacitance either side of the nominal rules, as sign-off takes them.
# Resistance stays nominal. SCALE overrides the factor, and SPEF names
# parasitics to read as they are.
set scale [dict get {slow 1.12 fast 0.88} $corner]
if {[info exists ::env(SCALE)] && $::env(SCALE) ne ""} {
    set scale $::env(SCALE)
    if {![string is double -strict $scale] || $scale <= 0} { give_up "SCALE is $scale, not a factor above 0" }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
    if {![file readable $spef]} { give_up "no readable SPEF at $spef" }
    set parasitics "parasitics from $spef"
} else {
    set spef [file rootname $::env(REPORT)].spef
    extract_parasitics -ext_model_file $::env(RULES)
    write_spef $spef.nominal
    set input [open $spef.nominal]
    set output [open $spef w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT 1 PF$} $line]} {
            set line "*C_UNIT $scale PF"
            incr scaled
        }
        puts $output $line
    }
    close $input
    close $output
    file delete $spef.nominal
    if {$scaled != 1} { give_up "the extracted SPEF has $scaled capacitance units of 1 PF, expected one" }
    set parasitics "capacitance x $scale"
}
read_spef $spef
puts "routed timing: $::env(DEF) at the $corner corner, $parasitics"

# Read the constraints with the parasitics in place
# The port budgets count from the mean clock arrival, which the constraints
# measure as they are read.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} { give_up "SDC $::env(SDC): $message" }
source $platform/setRC.tcl

# Report the worst paths of the corner, or those from the instances of
# FROM_MASTER, or the ENDPOINTS given
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set report [open $::env(REPORT) w]
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
    set worst ""
    foreach name [split [string trim [read [open $::env(ENDPOINTS)]]] \n] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {$pin eq ""} { give_up "no endpoint $name" }
        set slack [get_property $pin slack_$side]
        set line [format "%s %8.4f %s" $check $slack [get_full_name $pin]]
        puts $report $line
        puts "  $line"
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
} else {
    set from {}
    if {[info exists ::env(FROM_MASTER)] && $::env(FROM_MASTER) ne ""} {
        set from [get_cells -hierarchical -filter "ref_name == $::env(FROM_MASTER)"]
        if {![llength $from]} { give_up "no instance of $::env(FROM_MASTER)" }
        set from [list -from $from]
    }
    set paths [lrange [find_timing_paths {*}$from -path_delay $side -group_path_count 5 -sort_by_slack] 0 9]
    if {![llength $paths]} { give_up "no $check path at the $corner corner" }
    foreach path $paths {
        set line [format "%s %8.4f %s -> %s" $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $report $line
        puts "  $line"
    }
    set worst [get_property [lindex $paths 0] slack]
}
puts $report [format "worst_%s_ns %.4f" $check $worst]
close $report
puts [format "FIGURE worst_%s_ns_%s %.4f" $check $corner $worst]
if {$worst < 0} {
    puts "routed timing: $check fails at the $corner corner"
    exit 1
}
puts "routed timing: $check met at the $corner corner"
