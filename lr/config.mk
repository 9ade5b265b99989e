# cpri_dfr long-reach derivative on ihp-sg13g2

include $(PROJECT_ROOT)/flow/config.mk

# Memories
export BUFFER_RAM = RM_IHPSG13_2P_1024x32_c2_bm_bist

# Floorplan
# Die 2904 x 1936 um (3:2). The core is snapped to 5985 sites of 0.48 um and
# 504 rows of 3.78 um, about 15.5 um inside the die on every side.
export DIE_AREA = 0 0 2904 1936
export CORE_AREA = 15.36 15.12 2888.16 1920.24

# Macros, keep-outs and pins
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/lr/floorplan.tcl

# Spare islands and revision pairs after detailed placement
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/lr/spares.tcl

# Constraints with the two-cycle read from the delay buffers
export FUNC_SDC = $(PROJECT_ROOT)/constraints/cpri_dfr_lr_func.sdc

# Clock tree
# Buffers may stand up to 1300 um apart, because both clocks cross about
# 3 mm from their corner pins. The link clock's routed insertion on the
# same placement was 3.01 ns at 1000 um and 2.41 ns at 1300 um.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 1300 \
                  $(CTS_SKEW_FLAG) $(CTS_MAX_SKEW) -root_buf sg13g2_buf_16 -repair_clock_nets

# Repair on the detailed routes
# After the block's repair, limits are mended once more on the slow corner's
# capacitance, which sign-off reads as the nominal times 1.12, so that a net
# left just under a limit on nominal capacitance keeps it there too.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_repair_lr.tcl
export ROUTE_RCX_RULES_MAX_RC = $(WORK_HOME)/rules/rcx_max_rc.rules
