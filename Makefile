# cpri_dfr build

ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8

include $(ROOT)/tools/tools.mk

DESIGN_NAME = cpri_dfr
BUILD ?= build/flow
FLOW_BUILD := $(abspath $(BUILD))

RTL_FILES ?= rtl/cpri_dfr_pkg.sv $(filter-out rtl/cpri_dfr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/cpri_dfr_func.sdc

NETLIST = $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN_NAME)/base
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Cells that the flow must never pick
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Stock make flow with the project's settings
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	PROJECT_ROOT=$(ROOT) WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) \
	NETLIST=$(NETLIST) FLOW_SDC=$(abspath $(SDC_FILE)) $(PNR_FLOW_ARGS)

.PHONY: all synth floorplan place image clean-flow FORCE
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
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.sha256 $(NETLIST) $(SDC_FILE) flow/config.mk flow/tracks.tcl \
	flow/fastroute.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/pdn.tcl flow/pdn_check.tcl tools/tools.mk

$(FLOW_BUILD)/floorplan.sha256: $(NETLIST) FORCE
	$(call input_hash,$@,$(FLOORPLAN_INPUTS),floorplan)

$(FLOW_BUILD)/2_floorplan.def: $(FLOW_BUILD)/floorplan.sha256 $(NETLIST)
	@echo "floorplan of $(DESIGN_NAME)"
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan
	ODB=$(RESULTS)/2_floorplan.odb DEF=$@ $(PNR_RUN) flow/write_def.tcl

floorplan: $(FLOW_BUILD)/2_floorplan.def

# Global and detailed placement with repair
PLACE_INPUTS = $(FLOW_BUILD)/floorplan.sha256 flow/config.mk flow/tie_share.tcl tools/tools.mk

$(FLOW_BUILD)/place.sha256: $(FLOW_BUILD)/2_floorplan.def FORCE
	$(call input_hash,$@,$(PLACE_INPUTS),place)

$(FLOW_BUILD)/3_place.def: $(FLOW_BUILD)/place.sha256 $(FLOW_BUILD)/2_floorplan.def
	@echo "placement of $(DESIGN_NAME)"
	$(ORFS) do-place
	ODB=$(RESULTS)/3_place.odb DEF=$@ $(PNR_RUN) flow/write_def.tcl

place: $(FLOW_BUILD)/3_place.def

# Picture of the placed layout, drawn by OpenROAD from the DEF
$(FLOW_BUILD)/3_place.png: $(FLOW_BUILD)/3_place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) DEF=$< IMAGE=$@ \
	openroad -no_splash -exit flow/image.tcl

image: $(FLOW_BUILD)/3_place.png

clean-flow:
	rm -rf $(FLOW_BUILD)
