# Parasitics of a final layout at one corner

source [file dirname [info script]]/read_layout.tcl

# Extract with the flow's rules
puts "$::env(CORNER): extracting with [file tail $::env(RULES)]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)

# Scale to the corner
lassign [split $::env(RC_FACTORS) ,] res_factor cap_factor
puts "$::env(CORNER): scaling resistance by $res_factor and capacitance by $cap_factor"
adjust_rc -res_factor $res_factor -cc_factor $cap_factor -gndc_factor $cap_factor

write_spef $::env(SPEF)
puts "$::env(CORNER): wrote $::env(SPEF)"
