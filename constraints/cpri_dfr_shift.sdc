# cpri_dfr scan shift mode

# Link clock
create_clock -name lnk_clk -period 40.0 [get_ports lnk_clk]

# Local clock
create_clock -name loc_clk -period 40.0 [get_ports loc_clk]

# Uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# Test controls
# Shift is held on throughout this mode, so every scan flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
# Test mode passes the reset ports straight to the flops, as the tester drives them.
set_case_analysis 1 [get_ports scan_mode]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set link [at_mean_arrival lnk_clk]
set local [at_mean_arrival loc_clk]
set budget [expr {0.4 * 40.0}]

# West link data
set link_inputs [get_ports {lnk_data[*] lnk_kflag[*]}]
set_input_delay {*}$link -min 0.0 $link_inputs
set_input_delay {*}$link -max $budget $link_inputs

# North uplink framer
set uplink_inputs [get_ports {ulk_rd_ready ulk_hf_strobe}]
set_input_delay {*}$link -min 0.0 $uplink_inputs
set_input_delay {*}$link -max $budget $uplink_inputs

set uplink_outputs [get_ports {ulk_rd_data[*] ulk_rd_valid ulk_lof}]
set_output_delay {*}$link -min 0.0 $uplink_outputs
set_output_delay {*}$link -max $budget $uplink_outputs

# East samples
set sample_outputs [get_ports {smp_valid smp_sof smp_slot[*] smp_i0[*] smp_q0[*] smp_i1[*] smp_q1[*]}]
set_output_delay {*}$local -min 0.0 $sample_outputs
set_output_delay {*}$local -max $budget $sample_outputs

# South frame strobe
set_input_delay {*}$local -min 0.0 [get_ports frm_strobe]
set_input_delay {*}$local -max $budget [get_ports frm_strobe]

# Test
# Chains 0 to 6 shift on the link clock and chains 7 to 15 on the local clock, as the pins are split.
set link_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set link_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set local_scan_in [get_ports {scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set local_scan_out [get_ports {scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set scan_controls [get_ports {scan_en scan_mode}]

set_input_delay {*}$link -min 0.0 $link_scan_in
set_input_delay {*}$link -max $budget $link_scan_in
set_output_delay {*}$link -min 0.0 $link_scan_out
set_output_delay {*}$link -max $budget $link_scan_out

set_input_delay {*}$local -min 0.0 $local_scan_in
set_input_delay {*}$local -max $budget $local_scan_in
set_output_delay {*}$local -min 0.0 $local_scan_out
set_output_delay {*}$local -max $budget $local_scan_out

set_input_delay {*}$link -min 0.0 $scan_controls
set_input_delay {*}$link -max $budget $scan_controls
set_input_delay {*}$local -min 0.0 -add_delay $scan_controls
set_input_delay {*}$local -max $budget -add_delay $scan_controls

# Link to local crossings
# The tester's two shift clocks are not taken as related and no chain crosses domains, so
# functional crossings keep their one-period bound without the trees' latency. Whole clocks
# are named because the flat layout keeps no module pins.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks lnk_clk] -to [get_clocks loc_clk]
# A hold check between unrelated edges has no meaning, so crossings are left out of hold.
set_false_path -hold -from [get_clocks lnk_clk] -to [get_clocks loc_clk]

# Local to link crossings
# Status and acknowledgements return through synchronizers, so they get the same one-period bound as the forward direction.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks loc_clk] -to [get_clocks lnk_clk]
# A hold check between unrelated edges has no meaning, so crossings are left out of hold.
set_false_path -hold -from [get_clocks loc_clk] -to [get_clocks lnk_clk]

# Asynchronous resets
# The reset ports have no clock and in test mode reach every flop of their domain directly,
# so their delay is bounded to 8 ns instead of budgeted.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {lnk_rst_n loc_rst_n}]
# Assertion is asynchronous and the tester releases it long before shifting,
# so removal is not timed from the ports.
set_false_path -hold -from [get_ports {lnk_rst_n loc_rst_n}]
