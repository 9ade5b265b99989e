# ECO 3 (release 1.3): the revision field in metal

ECO3_LAYOUT_SCRIPTS = eco/eco3/rewire.tcl eco/nets.tcl eco/eco2/revision.py flow/config.mk eco/eco3/eco3.mk

# ECO 3 layout of one revision on its routed database of ECO 2
# $(1): variable prefix, $(2): ECO 3 build folder, $(3): the ECO 2 prefix,
# $(4): patched netlist
define eco3_layout
$(1)_FLOW := $(abspath $(2))/flow
$(1)_RESULTS := $$($(1)_FLOW)/results/ihp-sg13g2/$(DESIGN_NAME)/base

$$($(1)_FLOW)/rewire.sha256: $$($(3)_FLOW)/6_final.def $(4) FORCE
	$$(call input_hash,$$@,$$($(3)_RESULTS)/6_final.odb $(4) $$(ECO3_LAYOUT_SCRIPTS),eco3 rewire)

# Revision bits, their nets moved and routed again, final report, DEF and GDS
$$($(1)_FLOW)/6_final.def: $$($(1)_FLOW)/rewire.sha256
	@echo "ECO 3 in $$($(1)_FLOW)"
	mkdir -p $$($(1)_RESULTS)
	cp $$($(3)_RESULTS)/6_final.odb $$($(1)_RESULTS)/eco_0_start.odb
	cp $$($(3)_RESULTS)/6_final.sdc $$($(1)_RESULTS)/eco_0_start.sdc
	python3 eco/eco2/revision.py $(4) -o $$($(1)_FLOW)/revision.tsv
	$$(call eco_orfs,$$($(1)_FLOW),$(4)) run RUN_SCRIPT=$(ROOT)/eco/eco3/rewire.tcl RUN_LOG_NAME_STEM=eco_1_rewire \
	  REVISION_BITS=$$($(1)_FLOW)/revision.tsv
	$$(call eco_finish,$$($(1)_FLOW),$(4),$$($(1)_RESULTS))
endef

$(eval $(call eco3_layout,ECO3,$(ECO3_BUILD),ECO2,$(ECO3_NETLIST)))
$(eval $(call eco3_layout,ECO3_FINAL,$(ECO3_FINAL_BUILD),ECO2_FINAL,$(ECO3_FINAL_NETLIST)))
$(eval $(call eco_reports,ECO3,ECO2,eco3))
$(eval $(call eco_reports,ECO3_FINAL,ECO2_FINAL,eco3-final))
