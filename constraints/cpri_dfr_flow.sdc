# cpri_dfr layout constraints

# Functional constraints
if {[info exists ::env(FUNC_SDC)]} {
    source $::env(FUNC_SDC)
} else {
    source [file join [file dirname [file normalize [info script]]] cpri_dfr_func.sdc]
}

# Test controls
# Both are left free in the layout flow, so that the flops' scan inputs are
# timed and hold is repaired on the shift paths. Sign-off holds them by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Each control keeps one value throughout a mode and starts no timed path.
# Their nets are still buffered to the slew and fanout limits.
set_false_path -from [get_ports {scan_en scan_mode}]
