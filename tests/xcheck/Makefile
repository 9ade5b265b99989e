# Four-state reset check on the RTL and the synthesized netlist

ROOT := $(abspath ../..)
PDK_ROOT ?= /opt/pdk
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/scan/xcheck
SYNTH_NETLIST ?= $(ROOT)/build/flow/synth/cpri_dfr.v
PLUSARGS ?=

BUFFER_RAM ?= RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL_FILES = $(ROOT)/rtl/cpri_dfr_pkg.sv $(filter-out %/cpri_dfr_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
MODEL_FILES = \
	$(CELL_MODELS)/sg13g2_udp.v \
	$(CELL_MODELS)/sg13g2_stdcell.v \
	$(SRAM_MODELS)/$(BUFFER_RAM).v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: run rtl synth FORCE

run: rtl synth

# Run one design's file list and demand the pass line
define xcheck_run
	$(if $(SIM_RUN),,$(error tools/tools.mk defines no SIM_RUN))
	@echo "xcheck on the $(1)"
	cd $(BUILD) && time $(call SIM_RUN,$(BUILD)/$(1).f,tb_xcheck,$(PLUSARGS)) 2>&1 | tee $(BUILD)/xcheck_$(1).log
	@grep -q "^XCHECK PASS" $(BUILD)/xcheck_$(1).log || { echo "xcheck on the $(1) did not pass"; exit 1; }
endef

rtl: $(BUILD)/rtl.f
	$(call xcheck_run,rtl)

synth: $(BUILD)/synth.f
	$(call xcheck_run,synth)

$(BUILD)/rtl.f: FORCE
	@mkdir -p $(BUILD)
	@printf '%s\n' +define+FUNCTIONAL $(MODEL_FILES) $(RTL_FILES) $(CURDIR)/tb_xcheck.sv > $@

$(BUILD)/synth.f: FORCE
	@test -s $(SYNTH_NETLIST) || { echo "no synthesized netlist $(SYNTH_NETLIST)"; exit 1; }
	@mkdir -p $(BUILD)
	@printf '%s\n' +define+FUNCTIONAL $(MODEL_FILES) $(SYNTH_NETLIST) $(CURDIR)/tb_xcheck.sv > $@
