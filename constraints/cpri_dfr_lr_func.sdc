# cpri_dfr long-reach derivative, functional mode

# Block constraints
# Synthesis opens only the folders of files that are sourced by a literal
# path, so the helper that the block's constraints source is named here too.
source /opt/signoff/sdc.tcl
source [file join [file dirname [file normalize [info script]]] cpri_dfr_func.sdc]

# Delay buffer read data
# The 1024-word buffers give their read data 7.4 to 7.7 ns after the clock at the
# slow corner, so the window and operand registers take it two edges after the
# read. No register takes a buffer's data at the edge after a read of that
# buffer, which an assertion on every buffer in the RTL checks in each
# simulation.
set delay_buffers [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist"]
set_multicycle_path 2 -setup -from $delay_buffers
# The hold check returns to the read edge, where a register may still take the data of the
# read before, which the new read must not disturb.
set_multicycle_path 1 -hold -from $delay_buffers
