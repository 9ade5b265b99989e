# Scan shift on the stitched netlist

ROOT := $(abspath ../..)
PDK_ROOT ?= /opt/pdk
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include $(ROOT)/tools/tools.mk

FLOW_BUILD ?= $(ROOT)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/cpri_dfr/base
ODB ?= $(FLOW_RESULTS)/3_place.odb
CHAINS ?= $(FLOW_BUILD)/reports/ihp-sg13g2/cpri_dfr/base/scan_chains.rpt
BUILD ?= $(ROOT)/build/scan/shift
NETLIST ?= $(BUILD)/cpri_dfr_scan.v

BUFFER_RAM ?= RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODEL_FILES = \
	$(CELL_MODELS)/sg13g2_udp.v \
	$(CELL_MODELS)/sg13g2_stdcell.v \
	$(SRAM_MODELS)/$(BUFFER_RAM).v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: run netlist FORCE

run: $(BUILD)/files.f $(BUILD)/plusargs
	$(if $(SIM_RUN),,$(error tools/tools.mk defines no SIM_RUN))
	@echo "scan shift on $(NETLIST)"
	cd $(BUILD) && time $(call SIM_RUN,$(BUILD)/files.f,tb_scan_shift,$$(cat $(BUILD)/plusargs)) 2>&1 | tee $(BUILD)/scan_shift.log
	@grep -q "^SCAN SHIFT PASS" $(BUILD)/scan_shift.log || { echo "scan shift did not pass"; exit 1; }

# Write the netlist from the stitched database
netlist: $(NETLIST)

$(BUILD)/cpri_dfr_scan.v: $(ODB) write_netlist.tcl
	@mkdir -p $(BUILD)
	ODB=$(ODB) NETLIST=$@ $(PNR_RUN) write_netlist.tcl

# Take the chain lengths from the stitch report and count the scan flops in the netlist
# Spare flops are on no chain by plan; the floorplan check judges them.
$(BUILD)/plusargs: $(CHAINS) $(NETLIST)
	@test -s $(CHAINS) || { echo "no chain report $(CHAINS): was the database stitched?"; exit 1; }
	@awk 'NR > 1 { printf "+length%s=%s ", $$1, $$3 }' $(CHAINS) > $@
	@printf '+flops=%s\n' $$(grep -E '^ *sg13g2_sdf[a-z0-9_]+ ' $(NETLIST) | grep -cvE ' \\?spare_[0-9]+_ff_(lnk|loc) ') >> $@
	@echo "spare flops left out of the count: $$(grep -cE '^ *sg13g2_sdf[a-z0-9_]+ \\?spare_[0-9]+_ff_(lnk|loc) ' $(NETLIST))"
	@echo "chain lengths and flop count: $$(cat $@)"

$(BUILD)/files.f: FORCE
	@mkdir -p $(BUILD)
	@printf '%s\n' +define+FUNCTIONAL $(MODEL_FILES) $(NETLIST) $(CURDIR)/tb_scan_shift.sv > $@
