# cpri_dfr build

ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
# The flow's configuration and the project's scripts read both from the
# environment, so a shell without them builds the same
export FLOW_HOME PDK_ROOT
NUM_CORES ?= 8

include $(ROOT)/tools/tools.mk

DESIGN_NAME = cpri_dfr
BUILD ?= build/flow
FLOW_BUILD := $(abspath $(BUILD))

RTL_FILES ?= rtl/cpri_dfr_pkg.sv $(filter-out rtl/cpri_dfr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/cpri_dfr_func.sdc
FLOW_SDC_FILE ?= constraints/cpri_dfr_flow.sdc

NETLIST = $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN_NAME)/base
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Cells that the flow must never pick
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Layout settings, and the files that they read besides the stages' own
# A derivative names its own settings here and lists the base's settings and
# its hooks in LAYOUT_INPUTS, so that a change to them reruns its stages.
FLOW_CONFIG ?= flow/config.mk
LAYOUT_INPUTS ?=

# Stock make flow with the project's settings
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/$(FLOW_CONFIG) FLOW_HOME=$(FLOW_HOME) \
	PROJECT_ROOT=$(ROOT) WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) \
	NETLIST=$(NETLIST) FLOW_SDC=$(abspath $(FLOW_SDC_FILE)) $(PNR_FLOW_ARGS)

.PHONY: all synth floorplan place cts grt route final image clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# Rewrite a stage's input hash only when the content changed, so that make
# reruns the stage on content and not on file times.
define input_hash
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; cat $(2); } | sha256sum | cut -d ' ' -f 1 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(1:.sha256=)) changed"; fi
endef

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk

$(FLOW_BUILD)/synth.sha256: FORCE
	$(call input_hash,$@,$(SYNTH_INPUTS),$(RTL_FILES) $(DONT_USE_CELLS))

$(NETLIST): $(FLOW_BUILD)/synth.sha256
	@echo "synthesis of $(DESIGN_NAME) from $(words $(RTL_FILES)) files"
	@test -f $(SDC_FILE) || { echo "missing constraints $(SDC_FILE)"; exit 1; }
	mkdir -p $(@D)
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FILE) \
	$(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log

synth: $(NETLIST)

# Floorplan, scan swap, macros, pins and grid
# A revision that starts from the base's floorplan database names it in
# FLOORPLAN_FROM, and its own stage replaces the stock one.
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.sha256 $(NETLIST) $(SDC_FILE) $(FLOW_SDC_FILE) $(FLOW_CONFIG) flow/tracks.tcl \
	flow/fastroute.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/pdn.tcl flow/pdn_check.tcl tools/tools.mk \
	$(FLOORPLAN_FROM_INPUTS) $(LAYOUT_INPUTS)

$(FLOW_BUILD)/floorplan.sha256: $(NETLIST) FORCE
	$(call input_hash,$@,$(FLOORPLAN_INPUTS),floorplan)

$(FLOW_BUILD)/2_floorplan.def: $(FLOW_BUILD)/floorplan.sha256 $(NETLIST)
	@echo "floorplan of $(DESIGN_NAME)"
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(if $(FLOORPLAN_FROM),$(FLOORPLAN_FROM_STAGE),$(ORFS) do-floorplan)
	ODB=$(RESULTS)/2_floorplan.odb DEF=$@ $(PNR_RUN) flow/write_def.tcl

floorplan: $(FLOW_BUILD)/2_floorplan.def

# Global and detailed placement with repair
PLACE_INPUTS = $(FLOW_BUILD)/floorplan.sha256 $(FLOW_CONFIG) flow/tie_share.tcl flow/scan_stitch.tcl \
	flow/scan_enable_tree.tcl tools/tools.mk $(LAYOUT_INPUTS)

$(FLOW_BUILD)/place.sha256: $(FLOW_BUILD)/2_floorplan.def FORCE
	$(call input_hash,$@,$(PLACE_INPUTS),place)

$(FLOW_BUILD)/3_place.def: $(FLOW_BUILD)/place.sha256 $(FLOW_BUILD)/2_floorplan.def
	@echo "placement of $(DESIGN_NAME)"
	$(ORFS) do-place
	ODB=$(RESULTS)/3_place.odb DEF=$@ $(PNR_RUN) flow/write_def.tcl

place: $(FLOW_BUILD)/3_place.def

# Clock tree, then repair with the constraints read again
CTS_INPUTS = $(FLOW_BUILD)/place.sha256 $(SDC_FILE) $(FLOW_SDC_FILE) $(FLOW_CONFIG) flow/cts_repair.tcl tools/tools.mk \
	$(LAYOUT_INPUTS)

$(FLOW_BUILD)/cts.sha256: $(FLOW_BUILD)/3_place.def FORCE
	$(call input_hash,$@,$(CTS_INPUTS),cts)

$(FLOW_BUILD)/4_cts.def: $(FLOW_BUILD)/cts.sha256 $(FLOW_BUILD)/3_place.def
	@echo "clock tree of $(DESIGN_NAME)"
	$(ORFS) do-cts
	ODB=$(RESULTS)/4_cts.odb DEF=$@ $(PNR_RUN) flow/write_def.tcl

cts: $(FLOW_BUILD)/4_cts.def

# Global route, repair and antennas
GRT_INPUTS = $(FLOW_BUILD)/cts.sha256 $(FLOW_CONFIG) flow/fastroute.tcl flow/grt_antenna.tcl tools/tools.mk \
	$(LAYOUT_INPUTS)

$(FLOW_BUILD)/grt.sha256: $(FLOW_BUILD)/4_cts.def FORCE
	$(call input_hash,$@,$(GRT_INPUTS),grt)

$(FLOW_BUILD)/5_1_grt.def: $(FLOW_BUILD)/grt.sha256 $(FLOW_BUILD)/4_cts.def
	@echo "global route of $(DESIGN_NAME)"
	$(ORFS) do-grt
	ODB=$(RESULTS)/5_1_grt.odb DEF=$@ $(PNR_RUN) flow/write_def.tcl

grt: $(FLOW_BUILD)/5_1_grt.def

# Detailed route
ROUTE_INPUTS = $(FLOW_BUILD)/grt.sha256 $(FLOW_CONFIG) tools/route_repair.tcl tools/tools.mk scripts/scale_rc_rules.py \
	$(LAYOUT_INPUTS)

# Sign-off takes the fast corner's RC as the nominal capacitance times 0.88,
# and the slow corner's as the nominal times 1.12
MIN_RC_FACTOR = 0.88
MAX_RC_FACTOR = 1.12

$(FLOW_BUILD)/route.sha256: $(FLOW_BUILD)/5_1_grt.def FORCE
	$(call input_hash,$@,$(ROUTE_INPUTS),route)

$(FLOW_BUILD)/5_2_route.def: $(FLOW_BUILD)/route.sha256 $(FLOW_BUILD)/5_1_grt.def
	@echo "detailed route of $(DESIGN_NAME)"
	mkdir -p $(FLOW_BUILD)/rules
	python3 scripts/scale_rc_rules.py $(PLATFORM_DIR)/rcx_patterns.rules $(MIN_RC_FACTOR) $(FLOW_BUILD)/rules/rcx_min_rc.rules
	python3 scripts/scale_rc_rules.py $(PLATFORM_DIR)/rcx_patterns.rules $(MAX_RC_FACTOR) $(FLOW_BUILD)/rules/rcx_max_rc.rules
	$(ORFS) do-5_2_route
	ODB=$(RESULTS)/5_2_route.odb DEF=$@ $(PNR_RUN) flow/write_def.tcl

route: $(FLOW_BUILD)/5_2_route.def

# Fill cells, final report and DEF, merged GDS
FINAL_INPUTS = $(FLOW_BUILD)/route.sha256 $(FLOW_CONFIG) tools/tools.mk $(LAYOUT_INPUTS)

$(FLOW_BUILD)/final.sha256: $(FLOW_BUILD)/5_2_route.def FORCE
	$(call input_hash,$@,$(FINAL_INPUTS),final)

$(FLOW_BUILD)/6_final.def: $(FLOW_BUILD)/final.sha256 $(FLOW_BUILD)/5_2_route.def
	@echo "fill, final report and GDS of $(DESIGN_NAME)"
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.gds $(FLOW_BUILD)/6_final.gds
	cp $(RESULTS)/6_final.def $@

# Routed timing at both corners
# The router's own repair extracts nominal RC for both corners, so the last
# figures come from OpenROAD's extraction at maximum and minimum RC, one
# corner a session, as sign-off reads them.
ROUTED_TIMING = $(FLOW_BUILD)/routed_timing
$(ROUTED_TIMING)/fast.rpt: $(FLOW_BUILD)/6_final.def $(SDC_FILE) scripts/routed_timing.sh scripts/routed_timing.tcl
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) SDC=$(SDC_FILE) scripts/routed_timing.sh $< $(@D)

final: $(FLOW_BUILD)/6_final.def $(ROUTED_TIMING)/fast.rpt

# Pictures drawn by OpenROAD from the DEF
$(FLOW_BUILD)/3_place.png: $(FLOW_BUILD)/3_place.def flow/image.tcl flow/image_frame.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) DEF=$< IMAGE=$@ \
	openroad -gui -no_splash -exit flow/image.tcl

$(FLOW_BUILD)/6_final.png: $(FLOW_BUILD)/6_final.def flow/image.tcl flow/image_frame.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) DEF=$< IMAGE=$@ IMAGE_WIDTH=1000 \
	openroad -gui -no_splash -exit flow/image.tcl

image: $(FLOW_BUILD)/3_place.png $(if $(wildcard $(FLOW_BUILD)/6_final.def),$(FLOW_BUILD)/6_final.png)

clean-flow:
	rm -rf $(FLOW_BUILD)
include $(ROOT)/scripts/ci.mk
include $(ROOT)/eco/final/final.mk
include $(ROOT)/eco/eco1/eco1.mk
include $(ROOT)/eco/eco2/eco2.mk
include $(ROOT)/eco/eco3/eco3.mk
include $(ROOT)/eco/eco4/eco4.mk
include $(ROOT)/lr/lr.mk
include $(ROOT)/lr/flow.mk
include $(ROOT)/scripts/signoff.mk
include $(ROOT)/scripts/handoff.mk
include $(ROOT)/scripts/count_cells.mk
include $(ROOT)/scripts/layout_compare.mk
include $(ROOT)/scripts/buffer_nets.mk
include $(ROOT)/scripts/pictures.mk
include $(ROOT)/lr/checks.mk
