# cpri_dfr on ihp-sg13g2

# Design
export DESIGN_NAME = cpri_dfr
export DESIGN_NICKNAME = cpri_dfr
export PLATFORM = ihp-sg13g2
export FLOW_DIR = $(PROJECT_ROOT)/flow

export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(FLOW_SDC)

# Memories, slow and fast views
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export BUFFER_RAM = RM_IHPSG13_2P_512x32_c2_bm_bist
export COEF_RAM = RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BUFFER_RAM).lef $(SRAM_DIR)/lef/$(COEF_RAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BUFFER_RAM).gds $(SRAM_DIR)/gds/$(COEF_RAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BUFFER_RAM)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(COEF_RAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BUFFER_RAM)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(COEF_RAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BUFFER_RAM)_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/$(COEF_RAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Floorplan
# Die 2410.5 x 1607 um (3:2). The core is snapped to 4957 sites of 0.48 um and
# 417 rows of 3.78 um, about 15.5 um inside the die on every side.
export DIE_AREA = 0 0 2410.5 1607
export CORE_AREA = 15.36 15.12 2394.72 1591.38
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Every tied pin gets its own tie cell here, and the placement hook shares them
export TIE_SEPARATION = 0

# Scan flops in place of plain flops, before the grid is built
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macros, keep-outs and pins
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Placement, with the scan chains stitched by location after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/tie_share.tcl
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Timing repair
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0

# Clock tree
# The flags repeat the cluster size and buffer distance, because CTS_ARGS
# replaces the flow's own. Liberty's fanout limit of 8 binds the leaves too.
# The skew bound's flag comes from the tool include, because it is the tree
# builder's own.
export CTS_MAX_SKEW = 0.3
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 600 \
                  $(CTS_SKEW_FLAG) $(CTS_MAX_SKEW) -root_buf sg13g2_buf_16 -repair_clock_nets

# Repair after the tree
# The flow skips its own repair, so that the hook can read the constraints
# again with the tree built. SDC_FILE is unset in that stage.
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(FLOW_SDC)
export FUNC_SDC = $(PROJECT_ROOT)/constraints/cpri_dfr_func.sdc
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Global route and antennas
# The hook repairs antennas with a margin in place of the flow's own pass.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_antenna.tcl

# Detailed route, then repair on extracted parasitics
# The repair hook calls the router's own command, so it stands with the tools.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_repair.tcl
export ROUTED_HOLD_MARGIN = 0.05
export ROUTE_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Hold is repaired once more on the rules with sign-off's fast-corner
# capacitance, which the route stage writes before it starts. The margin
# covers the 14 ps by which the router still reads port paths better than
# sign-off, because it counts their budgets from another register.
export ROUTED_HOLD_MARGIN_MIN_RC = 0.11
export ROUTE_RCX_RULES_MIN_RC = $(WORK_HOME)/rules/rcx_min_rc.rules

# Finishing
# Plain fill only, because decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
