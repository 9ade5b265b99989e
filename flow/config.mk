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
# Die 2394 x 1596 um (3:2). The core is snapped to 4925 sites of 0.48 um and
# 414 rows of 3.78 um, about 15 um inside the die on every side.
export DIE_AREA = 0 0 2394 1596
export CORE_AREA = 15.36 15.12 2379.36 1580.04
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

# Placement
export POST_RESIZE_TCL = $(FLOW_DIR)/tie_share.tcl
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Timing repair
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
