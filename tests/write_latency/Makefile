# Write latency with K28.5 in every lane

ROOT := $(abspath ../..)
PDK_ROOT ?= /opt/pdk
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/write_latency
LIMIT ?= 8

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

.PHONY: run FORCE

run: $(BUILD)/files.f
	$(if $(SIM_RUN),,$(error tools/tools.mk defines no SIM_RUN))
	@echo "write latency bench, limit $(LIMIT) link cycles"
	cd $(BUILD) && $(call SIM_RUN,$(BUILD)/files.f,tb_write_latency,+limit=$(LIMIT)) 2>&1 | tee $(BUILD)/write_latency.log
	@grep -q "^WRITE LATENCY PASS" $(BUILD)/write_latency.log || { echo "write latency bench did not pass"; exit 1; }

# List the sources, with the memories' functional models
$(BUILD)/files.f: FORCE
	@mkdir -p $(BUILD)
	@printf '%s\n' +define+FUNCTIONAL $(MODEL_FILES) $(RTL_FILES) $(CURDIR)/tb_write_latency.sv > $@
