# ECO 2 and ECO 3 (release 1.3): spare cells and revision cells, then the revision field in metal

# Patched sources and netlists, by level
ECO2_BUILD ?= build/eco2
ECO2_FINAL_BUILD ?= build/eco2_final
ECO3_BUILD ?= build/eco3
ECO3_FINAL_BUILD ?= build/eco3_final

ECO2_PATCHES = $(ECO1_PATCHES) eco/eco2/rtl.patch eco/eco2/tb.patch
ECO2_FINAL_PATCHES = $(ECO1_FINAL_PATCHES) eco/eco2/rtl.patch eco/eco2/final_tb.patch
ECO3_PATCHES = $(ECO2_PATCHES) eco/eco3/rtl.patch eco/eco3/tb.patch
ECO3_FINAL_PATCHES = $(ECO2_FINAL_PATCHES) eco/eco3/final_rtl.patch eco/eco3/final_tb.patch

ECO2_RTL_FILES = $(addprefix $(ECO2_BUILD)/src/,$(RTL_FILES) rtl/rev_cells.sv)
ECO2_FINAL_RTL_FILES = $(addprefix $(ECO2_FINAL_BUILD)/src/,$(RTL_FILES) rtl/gain_stage.sv rtl/rev_cells.sv)
ECO3_RTL_FILES = $(addprefix $(ECO3_BUILD)/src/,$(RTL_FILES) rtl/rev_cells.sv)
ECO3_FINAL_RTL_FILES = $(addprefix $(ECO3_FINAL_BUILD)/src/,$(RTL_FILES) rtl/gain_stage.sv rtl/rev_cells.sv)

ECO2_NETLIST = $(ECO2_BUILD)/synth/$(DESIGN_NAME).v
ECO2_FINAL_NETLIST = $(ECO2_FINAL_BUILD)/synth/$(DESIGN_NAME).v
ECO3_NETLIST = $(ECO3_BUILD)/synth/$(DESIGN_NAME).v
ECO3_FINAL_NETLIST = $(ECO3_FINAL_BUILD)/synth/$(DESIGN_NAME).v

ECO23_SOURCES = $(ECO1_SOURCES) eco/eco2/eco2.mk

# Patched copy and netlist of one level
# $(1): variable prefix, $(2): make target prefix
define eco23_sources
$$($(1)_BUILD)/src/patched.stamp: $$($(1)_PATCHES) $$(ECO23_SOURCES)
	$$(call patched_copy,$$($(1)_BUILD)/src,$$($(1)_PATCHES),$$($(1)_RTL_FILES))

$$($(1)_NETLIST): $$($(1)_BUILD)/src/patched.stamp $$(SDC_FILE) tools/synth.tcl tools/tools.mk
	$$(call patched_synth,$$@,$$($(1)_RTL_FILES))

.PHONY: $(2)-rtl $(2)-synth
$(2)-rtl: $$($(1)_BUILD)/src/patched.stamp
$(2)-synth: $$($(1)_NETLIST)
endef

$(eval $(call eco23_sources,ECO2,eco2))
$(eval $(call eco23_sources,ECO2_FINAL,eco2-final))
$(eval $(call eco23_sources,ECO3,eco3))
$(eval $(call eco23_sources,ECO3_FINAL,eco3-final))

# The make flow on the ECO folder $(1) with the netlist $(2)
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	PROJECT_ROOT=$(ROOT) WORK_HOME=$(1) NUM_CORES=$(NUM_CORES) \
	NETLIST=$(abspath $(2)) FLOW_SDC=$(abspath $(FLOW_SDC_FILE)) $(PNR_FLOW_ARGS)

# Final report, DEF and merged GDS of the ECO folder $(1) with the netlist $(2)
# from its 6_1_fill.odb, with the start's constraints
define eco_finish
	cp $(3)/eco_0_start.sdc $(3)/6_1_fill.sdc
	$(call eco_orfs,$(1),$(2)) do-6_report do-gds
	cp $(3)/6_1_fill.sdc $(3)/6_final.sdc
	cp $(3)/6_final.gds $(1)/6_final.gds
	cp $(3)/6_final.def $(1)/6_final.def
endef

ECO2_LAYOUT_SCRIPTS = eco/eco2/netlist.tcl eco/nets.tcl eco/eco2/place.tcl eco/eco2/survey.tcl \
	eco/eco2/islands.py eco/eco2/revision.py eco/eco2/cones.py eco/eco2/cones.tcl eco/eco1/netlist.tcl \
	tools/eco_netlist.tcl tools/eco_congestion.tcl tools/tools.mk flow/config.mk eco/eco2/eco2.mk

# ECO 2 layout of one revision on its routed database of ECO 1
# $(1): variable prefix, $(2): ECO 2 build folder, $(3): the ECO 1 prefix,
# $(4): patched netlist
define eco2_layout
$(1)_FLOW := $(abspath $(2))/flow
$(1)_RESULTS := $$($(1)_FLOW)/results/ihp-sg13g2/$(DESIGN_NAME)/base
$(1)_PROBE := $(abspath $(2))/eco1_probe

$$($(1)_FLOW)/netlist.sha256: $$($(3)_FLOW)/6_final.def $(4) FORCE
	$$(call input_hash,$$@,$$($(3)_RESULTS)/6_final.odb $$($(3)_FLOW)/target.v $(4) $$(ECO2_LAYOUT_SCRIPTS),eco2 netlist)

# Find where ECO 1 left gcells over capacity by running its netlist stage
# again with the router's congestion report, and check that the run repeats
# ECO 1's database
$$($(1)_FLOW)/eco1_congestion.rpt: $$($(1)_FLOW)/netlist.sha256
	@echo "ECO 1 netlist stage again in $$($(1)_PROBE), with the congestion report"
	rm -rf $$($(1)_PROBE)
	mkdir -p $$($(1)_PROBE)/results/ihp-sg13g2/$(DESIGN_NAME)/base
	cp $$($(3)_RESULTS)/eco_0_start.odb $$($(3)_RESULTS)/eco_0_start.sdc $$($(1)_PROBE)/results/ihp-sg13g2/$(DESIGN_NAME)/base/
	$$(call eco_orfs,$$($(1)_PROBE),$$($(3)_NETLIST_FILE)) run RUN_SCRIPT=$(ROOT)/eco/eco1/netlist.tcl \
	  RUN_LOG_NAME_STEM=eco_1_netlist ECO_TARGET=$$($(3)_FLOW)/target.v ECO_TOOL_TCL=$(ROOT)/tools/eco_congestion.tcl \
	  CONGESTION_REPORT=$$@.new
	cmp $$($(1)_PROBE)/results/ihp-sg13g2/$(DESIGN_NAME)/base/eco_2_grt.odb $$($(3)_RESULTS)/eco_2_grt.odb
	mv $$@.new $$@

# Registers, spare islands, netlist, revision cells and spares, and global routes
$$($(1)_RESULTS)/eco_2_grt.odb: $$($(1)_FLOW)/eco1_congestion.rpt
	@echo "ECO 2 netlist, spare islands and global routes in $$($(1)_FLOW)"
	mkdir -p $$($(1)_RESULTS)
	cp $$($(3)_RESULTS)/6_final.odb $$($(1)_RESULTS)/eco_0_start.odb
	cp $$($(3)_RESULTS)/6_final.sdc $$($(1)_RESULTS)/eco_0_start.sdc
	ODB=$$($(3)_RESULTS)/6_final.odb REGISTERS=$$($(1)_FLOW)/registers.tsv $(PNR_RUN) eco/eco2/survey.tcl
	python3 eco/eco2/islands.py $$($(1)_FLOW)/registers.tsv -o $$($(1)_FLOW)/islands.tsv
	python3 eco/eco2/revision.py $(4) -o $$($(1)_FLOW)/revision.tsv
	python3 eco/eco2/cones.py $(4) $$(EQ_LIBERTY) -o $$($(1)_FLOW)/cones.tsv
	$$(call eco_orfs,$$($(1)_FLOW),$(4)) run RUN_SCRIPT=$(ROOT)/eco/eco2/netlist.tcl RUN_LOG_NAME_STEM=eco_1_netlist \
	  CONES=$$($(1)_FLOW)/cones.tsv ECO_TOOL_TCL=$(ROOT)/tools/eco_congestion.tcl \
	  CONGESTION_REPORT=$$($(1)_FLOW)/eco2_congestion.rpt ECO1_CONGESTION=$$($(1)_FLOW)/eco1_congestion.rpt \
	  ISLANDS=$$($(1)_FLOW)/islands.tsv REVISION_BITS=$$($(1)_FLOW)/revision.tsv
	test -s $$@

$$($(1)_FLOW)/route.sha256: $$($(1)_RESULTS)/eco_2_grt.odb FORCE
	$$(call input_hash,$$@,$$($(1)_FLOW)/netlist.sha256 eco/eco1/route.tcl flow/config.mk,eco2 route)

# Detailed routes and antennas
$$($(1)_RESULTS)/eco_4_antenna.odb: $$($(1)_FLOW)/route.sha256
	@echo "ECO 2 detailed routes in $$($(1)_FLOW)"
	$$(call eco_orfs,$$($(1)_FLOW),$(4)) run RUN_SCRIPT=$(ROOT)/eco/eco1/route.tcl RUN_LOG_NAME_STEM=eco_3_route
	test -s $$@

$$($(1)_FLOW)/finish.sha256: $$($(1)_RESULTS)/eco_4_antenna.odb FORCE
	$$(call input_hash,$$@,$$($(1)_FLOW)/route.sha256 eco/eco1/fill.tcl flow/config.mk,eco2 finish)

# Fill, final report, DEF and merged GDS
$$($(1)_FLOW)/6_final.def: $$($(1)_FLOW)/finish.sha256
	@echo "ECO 2 fill, final report and GDS in $$($(1)_FLOW)"
	$$(call eco_orfs,$$($(1)_FLOW),$(4)) run RUN_SCRIPT=$(ROOT)/eco/eco1/fill.tcl RUN_LOG_NAME_STEM=eco_5_fill
	$$(call eco_finish,$$($(1)_FLOW),$(4),$$($(1)_RESULTS))
endef

ECO1_NETLIST_FILE = $(ECO1_NETLIST)
ECO1_FINAL_NETLIST_FILE = $(ECO1_FINAL_NETLIST)
$(eval $(call eco2_layout,ECO2,$(ECO2_BUILD),ECO1,$(ECO2_NETLIST)))
$(eval $(call eco2_layout,ECO2_FINAL,$(ECO2_FINAL_BUILD),ECO1_FINAL,$(ECO2_FINAL_NETLIST)))

# Scan chains in the form of the stitch report, and routed timing at both
# corners, of ECO level $(1) on the start $(2); make target $(3)-layout
# The spare flops are on no chain by plan, and the floorplan check judges them.
define eco_reports
$$($(1)_FLOW)/$$(ECO1_CHAIN_REPORT): $$($(1)_FLOW)/6_final.def eco/eco1/chain_report.py eco/eco1/scan_chains.tcl
	ODB=$$($(1)_RESULTS)/6_final.odb CHAINS=$$($(1)_FLOW)/chains_all.tsv $(PNR_RUN) eco/eco1/scan_chains.tcl
	grep -v '^spare_[0-9]*_ff_' $$($(1)_FLOW)/chains_all.tsv > $$($(1)_FLOW)/chains_final.tsv
	python3 eco/eco1/chain_report.py $$($(1)_FLOW)/chains_final.tsv $$($(2)_FLOW)/$$(ECO1_CHAIN_REPORT) $$@

$$($(1)_FLOW)/routed_timing/fast.rpt: $$($(1)_FLOW)/6_final.def $(SDC_FILE) scripts/routed_timing.sh scripts/routed_timing.tcl
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) SDC=$(SDC_FILE) scripts/routed_timing.sh $$< $$(@D)

.PHONY: $(3)-layout
$(3)-layout: $$($(1)_FLOW)/6_final.def $$($(1)_FLOW)/routed_timing/fast.rpt $$($(1)_FLOW)/$$(ECO1_CHAIN_REPORT)
endef

$(eval $(call eco_reports,ECO2,ECO1,eco2))
$(eval $(call eco_reports,ECO2_FINAL,ECO1_FINAL,eco2-final))
