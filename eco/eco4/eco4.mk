# ECO 4 (release 1.4): a coefficient word lost in a link reset, shown in
# STICKY, on the spare cells of release 1.3 in metal alone

ECO4_BUILD ?= build/eco4
ECO4_FINAL_BUILD ?= build/eco4_final

# Read control's offset count, mended in releases 1.4 and 2.0, and the bench
# run that drives a strobe during a count
OFFSET_RESTART_PATCHES = eco/offset_restart.patch eco/offset_restart_tb.patch

ECO4_PATCHES = $(ECO3_PATCHES) eco/eco4/rtl.patch eco/eco4/tb.patch $(OFFSET_RESTART_PATCHES)
ECO4_FINAL_PATCHES = $(ECO3_FINAL_PATCHES) eco/eco4/final_rtl.patch eco/eco4/final_tb.patch \
	$(OFFSET_RESTART_PATCHES)

ECO4_RTL_FILES = $(addprefix $(ECO4_BUILD)/src/,$(RTL_FILES) rtl/rev_cells.sv)
ECO4_FINAL_RTL_FILES = $(addprefix $(ECO4_FINAL_BUILD)/src/,$(RTL_FILES) rtl/gain_stage.sv rtl/rev_cells.sv)

ECO4_NETLIST = $(ECO4_BUILD)/synth/$(DESIGN_NAME).v
ECO4_FINAL_NETLIST = $(ECO4_FINAL_BUILD)/synth/$(DESIGN_NAME).v

$(eval $(call eco23_sources,ECO4,eco4))
$(eval $(call eco23_sources,ECO4_FINAL,eco4-final))

ECO4_LAYOUT_SCRIPTS = eco/eco4/fix_map.py eco/eco4/spares.tcl eco/nets.tcl eco/eco2/revision.py flow/config.mk \
	eco/eco4/eco4.mk
ECO4_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# ECO 4 layout of one revision on its routed database of ECO 3
# $(1): variable prefix, $(2): ECO 4 build folder, $(3): the ECO 3 prefix,
# $(4): patched netlist
define eco4_layout
$(1)_FLOW := $(abspath $(2))/flow
$(1)_RESULTS := $$($(1)_FLOW)/results/ihp-sg13g2/$(DESIGN_NAME)/base

$$($(1)_FLOW)/spares.sha256: $$($(3)_FLOW)/6_final.def $(4) FORCE
	$$(call input_hash,$$@,$$($(3)_RESULTS)/6_final.odb $(4) $$(ECO4_LAYOUT_SCRIPTS),eco4 spares)

# Gate map on the islands, spares wired, changed nets routed, final report, DEF and GDS
$$($(1)_FLOW)/6_final.def: $$($(1)_FLOW)/spares.sha256
	@echo "ECO 4 in $$($(1)_FLOW)"
	mkdir -p $$($(1)_RESULTS)
	cp $$($(3)_RESULTS)/6_final.odb $$($(1)_RESULTS)/eco_0_start.odb
	cp $$($(3)_RESULTS)/6_final.sdc $$($(1)_RESULTS)/eco_0_start.sdc
	python3 eco/eco2/revision.py $(4) -o $$($(1)_FLOW)/revision.tsv
	python3 eco/eco4/fix_map.py $$($(3)_FLOW)/6_final.def $$(ECO4_LIBERTY) -o $$($(1)_FLOW)/changes.tsv \
	  --report $$($(1)_FLOW)/fix_map.tsv
	$$(call eco_orfs,$$($(1)_FLOW),$(4)) run RUN_SCRIPT=$(ROOT)/eco/eco4/spares.tcl RUN_LOG_NAME_STEM=eco_1_spares \
	  REVISION_BITS=$$($(1)_FLOW)/revision.tsv ECO_CHANGES=$$($(1)_FLOW)/changes.tsv
	$$(call eco4_finish,$$($(1)_FLOW),$(4),$$($(1)_RESULTS))
endef

# Final report, DEF and merged GDS, as the earlier ECOs make them but with
# the report and the merge in two runs of the flow, because under make -j the
# merge can start before the report has written the DEF that it reads
define eco4_finish
	cp $(3)/eco_0_start.sdc $(3)/6_1_fill.sdc
	$(call eco_orfs,$(1),$(2)) do-6_report
	$(call eco_orfs,$(1),$(2)) do-gds
	cp $(3)/6_1_fill.sdc $(3)/6_final.sdc
	cp $(3)/6_final.gds $(1)/6_final.gds
	cp $(3)/6_final.def $(1)/6_final.def
endef

$(eval $(call eco4_layout,ECO4,$(ECO4_BUILD),ECO3,$(ECO4_NETLIST)))
$(eval $(call eco4_layout,ECO4_FINAL,$(ECO4_FINAL_BUILD),ECO3_FINAL,$(ECO4_FINAL_NETLIST)))
$(eval $(call eco_reports,ECO4,ECO3,eco4))
$(eval $(call eco_reports,ECO4_FINAL,ECO3_FINAL,eco4-final))

# A timing script on the routed layout at both corners, from the routed
# timing's parasitics, with the pins of the map's gates that a variable names
# $(1): variable prefix, $(2): make target, $(3): script, $(4): pin variable
define eco4_corners
.PHONY: $(2)
$(2): $$($(1)_FLOW)/routed_timing/fast.rpt $(3) eco/eco4/layout.tcl
	@for corner in slow fast; do \
	  gate() { awk -F '\t' -v name=$$$$1 '$$$$1 == name { print $$$$4 }' $$($(1)_FLOW)/fix_map.tsv; }; \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SDC=$(SDC_FILE) CORNER=$$$$corner \
	  DEF=$$($(1)_FLOW)/6_final.def SPEF=$$($(1)_FLOW)/routed_timing/$$$$corner.spef $$($(4)) \
	  $(PNR_RUN) $(3) | grep '^reset race\|^gate paths\|^FIGURE' || exit 1; \
	done
endef

# The reset term of the mark against every other change of its D input
RESET_RACE_PINS = HOLD="$$(gate pend_busy_n)/A2,$$(gate pend_busy_n)/Y" \
	RIVALS="busy_term $$(gate pend_busy_n)/A1 hold_terms $$(gate pend_next)/A"

$(eval $(call eco4_corners,ECO4,eco4-reset-race,eco/eco4/reset_race.tcl,RESET_RACE_PINS))
$(eval $(call eco4_corners,ECO4_FINAL,eco4-final-reset-race,eco/eco4/reset_race.tcl,RESET_RACE_PINS))

# Setup and hold through the gates that clear the offset count's busy flag
OFFSET_PATH_PINS = PINS="strobe $$(gate busy_kept_n)/A1 zero $$(gate busy_kept_n)/A2 busy $$(gate busy_kept_n)/B1"

$(eval $(call eco4_corners,ECO4,eco4-offset-paths,eco/eco4/gate_paths.tcl,OFFSET_PATH_PINS))
$(eval $(call eco4_corners,ECO4_FINAL,eco4-final-offset-paths,eco/eco4/gate_paths.tcl,OFFSET_PATH_PINS))
