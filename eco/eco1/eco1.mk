# ECO 1 (release 1.2)

ECO1_BUILD ?= build/eco1
ECO1_FINAL_BUILD ?= build/eco1_final
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_FINAL_SRC = $(ECO1_FINAL_BUILD)/src
ECO1_PATCHES = eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_FINAL_PATCHES = $(FINAL_PATCHES) eco/eco1/final_rtl.patch eco/eco1/final_tb.patch
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_FINAL_RTL_FILES = $(addprefix $(ECO1_FINAL_SRC)/,$(RTL_FILES) rtl/gain_stage.sv)
ECO1_NETLIST = $(ECO1_BUILD)/synth/$(DESIGN_NAME).v
ECO1_FINAL_NETLIST = $(ECO1_FINAL_BUILD)/synth/$(DESIGN_NAME).v

.PHONY: eco1-rtl eco1-synth eco1-final-rtl eco1-final-synth

# Copy the frozen sources into $(1) and apply the patches $(2) in order, with
# no fuzz, then check that the files $(3) are there.
define patched_copy
	@echo "patched sources in $(1)"
	rm -rf $(1) $(1).new
	mkdir -p $(1).new
	cp -r rtl tb model $(1).new/
	@for patch in $(2); do \
	  echo "applying $$patch"; \
	  patch -d $(1).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	@if find $(1).new -name '*.rej' | grep -q .; then echo "rejected hunks left in $(1).new"; exit 1; fi
	@for file in $(3); do \
	  test -f $(1).new/$${file#$(1)/} || { echo "patched copy has no $$file"; exit 1; }; \
	done
	mv $(1).new $(1)
	touch $(1)/patched.stamp
endef

# Synthesize the files $(2) into the netlist $(1) with the base's script and settings
define patched_synth
	@echo "synthesis of $(1) from $(words $(2)) files"
	mkdir -p $(dir $(1))
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(dir $(1)) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" RTL_FILES="$(2)" SDC_FILE=$(SDC_FILE) \
	$(SYNTH_RUN) > $(dir $(1))synth.log 2>&1 || { tail -n 30 $(dir $(1))synth.log; rm -f $(1); exit 1; }
	@test -s $(1) || { echo "synthesis wrote no netlist, see $(dir $(1))synth.log"; exit 1; }
	@cat $(dir $(1))synth_results.txt
endef

ECO1_SOURCES = $(sort $(wildcard rtl/*.sv tb/* model/*)) eco/eco1/eco1.mk

$(ECO1_SRC)/patched.stamp: $(ECO1_PATCHES) $(ECO1_SOURCES)
	$(call patched_copy,$(ECO1_SRC),$(ECO1_PATCHES),$(ECO1_RTL_FILES))

$(ECO1_FINAL_SRC)/patched.stamp: $(ECO1_FINAL_PATCHES) $(ECO1_SOURCES)
	$(call patched_copy,$(ECO1_FINAL_SRC),$(ECO1_FINAL_PATCHES),$(ECO1_FINAL_RTL_FILES))

eco1-rtl: $(ECO1_SRC)/patched.stamp
eco1-final-rtl: $(ECO1_FINAL_SRC)/patched.stamp

$(ECO1_NETLIST): $(ECO1_SRC)/patched.stamp $(SDC_FILE) tools/synth.tcl tools/tools.mk
	$(call patched_synth,$@,$(ECO1_RTL_FILES))

$(ECO1_FINAL_NETLIST): $(ECO1_FINAL_SRC)/patched.stamp $(SDC_FILE) tools/synth.tcl tools/tools.mk
	$(call patched_synth,$@,$(ECO1_FINAL_RTL_FILES))

eco1-synth: $(ECO1_NETLIST)
eco1-final-synth: $(ECO1_FINAL_NETLIST)

# ECO layout of one revision on its routed database of release 1.1
# $(1): variable prefix, $(2): ECO build folder, $(3): release 1.1 results
# folder, $(4): patched netlist, $(5): the release 1.1 routed DEF target
define eco1_layout
$(1)_FLOW := $(abspath $(2))/flow
$(1)_RESULTS := $$($(1)_FLOW)/results/ihp-sg13g2/$(DESIGN_NAME)/base
$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	PROJECT_ROOT=$(ROOT) WORK_HOME=$$($(1)_FLOW) NUM_CORES=$(NUM_CORES) \
	NETLIST=$(abspath $(4)) FLOW_SDC=$(abspath $(FLOW_SDC_FILE)) $(PNR_FLOW_ARGS)

$(1)_NETLIST_INPUTS = $(3)/6_final.odb $(3)/6_final.sdc $(4) eco/eco1/scan_chains.tcl eco/eco1/scan_target.py \
	eco/eco1/netlist.tcl eco/nets.tcl tools/eco_netlist.tcl tools/tools.mk flow/config.mk eco/eco1/eco1.mk

$$($(1)_FLOW)/netlist.sha256: $(5) $(4) FORCE
	$$(call input_hash,$$@,$$($(1)_NETLIST_INPUTS),eco netlist)

# Take the patched netlist with scan, place and route it globally
$$($(1)_RESULTS)/eco_2_grt.odb: $$($(1)_FLOW)/netlist.sha256
	@echo "ECO netlist, placement and global routes in $$($(1)_FLOW)"
	mkdir -p $$($(1)_RESULTS)
	cp $(3)/6_final.odb $$($(1)_RESULTS)/eco_0_start.odb
	cp $(3)/6_final.sdc $$($(1)_RESULTS)/eco_0_start.sdc
	ODB=$(3)/6_final.odb CHAINS=$$($(1)_FLOW)/chains.tsv $(PNR_RUN) eco/eco1/scan_chains.tcl
	python3 eco/eco1/scan_target.py $(4) $$($(1)_FLOW)/chains.tsv $$(ECO1_SCAN_PLACES) -o $$($(1)_FLOW)/target.v
	$$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/eco/eco1/netlist.tcl RUN_LOG_NAME_STEM=eco_1_netlist \
	  ECO_TARGET=$$($(1)_FLOW)/target.v ECO_TOOL_TCL=$(ROOT)/tools/eco_netlist.tcl
	test -s $$@

$$($(1)_FLOW)/route.sha256: $$($(1)_RESULTS)/eco_2_grt.odb FORCE
	$$(call input_hash,$$@,$$($(1)_FLOW)/netlist.sha256 eco/eco1/route.tcl flow/config.mk,eco route)

# Detailed routes and antennas
$$($(1)_RESULTS)/eco_4_antenna.odb: $$($(1)_FLOW)/route.sha256
	@echo "ECO detailed routes in $$($(1)_FLOW)"
	$$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/eco/eco1/route.tcl RUN_LOG_NAME_STEM=eco_3_route
	test -s $$@

$$($(1)_FLOW)/finish.sha256: $$($(1)_RESULTS)/eco_4_antenna.odb FORCE
	$$(call input_hash,$$@,$$($(1)_FLOW)/route.sha256 eco/eco1/fill.tcl flow/config.mk,eco finish)

# Fill, final report, DEF and merged GDS
$$($(1)_FLOW)/6_final.def: $$($(1)_FLOW)/finish.sha256
	@echo "ECO fill, final report and GDS in $$($(1)_FLOW)"
	$$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/eco/eco1/fill.tcl RUN_LOG_NAME_STEM=eco_5_fill
	cp $$($(1)_RESULTS)/eco_0_start.sdc $$($(1)_RESULTS)/6_1_fill.sdc
	$$($(1)_ORFS) do-6_report do-gds
	cp $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_RESULTS)/6_final.sdc
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_FLOW)/6_final.gds
	cp $$($(1)_RESULTS)/6_final.def $$@

# Scan chains of the ECO's database, in the form of the stitch report
$$($(1)_FLOW)/reports/ihp-sg13g2/$(DESIGN_NAME)/base/scan_chains.rpt: $$($(1)_FLOW)/6_final.def \
		eco/eco1/chain_report.py eco/eco1/scan_chains.tcl
	ODB=$$($(1)_RESULTS)/6_final.odb CHAINS=$$($(1)_FLOW)/chains_final.tsv $(PNR_RUN) eco/eco1/scan_chains.tcl
	python3 eco/eco1/chain_report.py $$($(1)_FLOW)/chains_final.tsv $(subst /results/,/reports/,$(3))/scan_chains.rpt $$@

# Routed timing at both corners, as for release 1.1
$$($(1)_FLOW)/routed_timing/fast.rpt: $$($(1)_FLOW)/6_final.def $(SDC_FILE) scripts/routed_timing.sh scripts/routed_timing.tcl
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) SDC=$(SDC_FILE) scripts/routed_timing.sh $$< $$(@D)
endef

# The new flops go into the link chain behind the flag whose transfer they steer
ECO1_SCAN_PLACES = --after 'u_cfg.reload_due$$_DFFE_PP1P_=u_cfg.regs_dirty$$_DFFE_PP1P_' \
	--after 'u_cfg.reload_once$$_DFFE_PP0P_=u_cfg.reload_due$$_DFFE_PP1P_'

$(eval $(call eco1_layout,ECO1,$(ECO1_BUILD),$(RESULTS),$(ECO1_NETLIST),$(FLOW_BUILD)/6_final.def))
ECO1_FINAL_START = $(abspath $(FINAL_FLOW_BUILD))/results/ihp-sg13g2/$(DESIGN_NAME)/base
$(eval $(call eco1_layout,ECO1_FINAL,$(ECO1_FINAL_BUILD),$(ECO1_FINAL_START),$(ECO1_FINAL_NETLIST),$(FINAL_FLOW_BUILD)/6_final.def))

.PHONY: eco1-layout eco1-final-layout
ECO1_CHAIN_REPORT = reports/ihp-sg13g2/$(DESIGN_NAME)/base/scan_chains.rpt
eco1-layout: $(ECO1_FLOW)/6_final.def $(ECO1_FLOW)/routed_timing/fast.rpt $(ECO1_FLOW)/$(ECO1_CHAIN_REPORT)
eco1-final-layout: $(ECO1_FINAL_FLOW)/6_final.def $(ECO1_FINAL_FLOW)/routed_timing/fast.rpt \
	$(ECO1_FINAL_FLOW)/$(ECO1_CHAIN_REPORT)
