# Sign-off of both revisions with the project's own checks

SIGNOFF_DIR = $(ROOT)/build/signoff
SIGNOFF_STEP = CI_DIR=$(SIGNOFF_DIR)/steps $(ROOT)/scripts/ci_step.sh
FINAL_RESULTS = $(abspath $(FINAL_FLOW_BUILD))/results/ihp-sg13g2/$(DESIGN_NAME)/base
SPEF_SLOW = parasitics/slow_1p08V_125C.spef
SPEF_FAST = parasitics/fast_1p32V_m40C.spef
OWN_ENV = env FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)

.PHONY: signoff

# Sign-off and the project's checks of one level of ECO 2, 3 or 4, with the
# spare flops that a fix's map took: $(1) the
# level, $(2) its variable prefix, $(3) the revision of release 1.0 that it
# keeps the pins and outline of
define eco_level_steps
	-@$(SIGNOFF_STEP) $(1) signoff run signoff/$(DESIGN_NAME)_$(1).toml --out $(SIGNOFF_DIR)/$(DESIGN_NAME)_$(1)
	-@$(SIGNOFF_STEP) xcheck_$(1) $(MAKE) --no-print-directory -C tests/xcheck run \
	  BUILD=$(SIGNOFF_DIR)/xcheck_$(1) SYNTH_NETLIST=$(abspath $($(2)_NETLIST)) RTL_FILES="$(abspath $($(2)_RTL_FILES))"
	-@$(SIGNOFF_STEP) scan_$(1) $(MAKE) --no-print-directory -C tests/scan_shift run \
	  FLOW_BUILD=$($(2)_FLOW) ODB=$($(2)_RESULTS)/6_final.odb BUILD=$(SIGNOFF_DIR)/scan_$(1)
	-@$(SIGNOFF_STEP) clocks_$(1) $(OWN_ENV) scripts/clock_report.sh \
	  --spef-slow $(SIGNOFF_DIR)/$(DESIGN_NAME)_$(1)/$(SPEF_SLOW) --spef-fast $(SIGNOFF_DIR)/$(DESIGN_NAME)_$(1)/$(SPEF_FAST) \
	  $($(2)_FLOW)/6_final.def
	-@$(SIGNOFF_STEP) floorplan_$(1) $(OWN_ENV) TAKEN=$(wildcard $($(2)_FLOW)/fix_map.tsv) \
	  scripts/check_floorplan.sh $($(2)_FLOW)/6_final.def
	-@$(SIGNOFF_STEP) release_$(1) $(LAYOUT_COMPARE) $(LAYOUT_REFERENCE)/$(DESIGN_NAME)_$(3).layout $($(2)_FLOW)/6_final.def
endef

# Build both revisions and their ECOs to GDS, then judge them one at a time
# Every step runs and reports, and the target fails at the end if any failed.
signoff: final final-layout eco1-layout eco1-final-layout eco2-layout eco2-final-layout eco3-layout eco3-final-layout \
	eco4-layout eco4-final-layout lr-layout lr-final-layout
	@mkdir -p $(SIGNOFF_DIR)/steps
	@rm -f $(SIGNOFF_DIR)/steps/steps.tsv
	-@$(SIGNOFF_STEP) base signoff run signoff/$(DESIGN_NAME).toml --out $(SIGNOFF_DIR)/$(DESIGN_NAME)
	-@$(SIGNOFF_STEP) final signoff run signoff/$(DESIGN_NAME)_final.toml --out $(SIGNOFF_DIR)/$(DESIGN_NAME)_final
	-@$(SIGNOFF_STEP) xcheck_base $(MAKE) --no-print-directory -C tests/xcheck run \
	  BUILD=$(SIGNOFF_DIR)/xcheck_base SYNTH_NETLIST=$(FLOW_BUILD)/synth/$(DESIGN_NAME).v
	-@$(SIGNOFF_STEP) xcheck_final $(MAKE) --no-print-directory -C tests/xcheck run \
	  BUILD=$(SIGNOFF_DIR)/xcheck_final SYNTH_NETLIST=$(abspath $(FINAL_FLOW_BUILD))/synth/$(DESIGN_NAME).v \
	  RTL_FILES="$(abspath $(FINAL_RTL_FILES))"
	-@$(SIGNOFF_STEP) scan_base $(MAKE) --no-print-directory -C tests/scan_shift run \
	  FLOW_BUILD=$(FLOW_BUILD) ODB=$(RESULTS)/6_final.odb BUILD=$(SIGNOFF_DIR)/scan_base
	-@$(SIGNOFF_STEP) scan_final $(MAKE) --no-print-directory -C tests/scan_shift run \
	  FLOW_BUILD=$(abspath $(FINAL_FLOW_BUILD)) ODB=$(FINAL_RESULTS)/6_final.odb BUILD=$(SIGNOFF_DIR)/scan_final
	-@$(SIGNOFF_STEP) clocks_base $(OWN_ENV) scripts/clock_report.sh \
	  --spef-slow $(SIGNOFF_DIR)/$(DESIGN_NAME)/$(SPEF_SLOW) --spef-fast $(SIGNOFF_DIR)/$(DESIGN_NAME)/$(SPEF_FAST) \
	  $(FLOW_BUILD)/6_final.def
	-@$(SIGNOFF_STEP) clocks_final $(OWN_ENV) scripts/clock_report.sh \
	  --spef-slow $(SIGNOFF_DIR)/$(DESIGN_NAME)_final/$(SPEF_SLOW) --spef-fast $(SIGNOFF_DIR)/$(DESIGN_NAME)_final/$(SPEF_FAST) \
	  $(FINAL_FLOW_BUILD)/6_final.def
	-@$(SIGNOFF_STEP) floorplan_base $(OWN_ENV) scripts/check_floorplan.sh $(FLOW_BUILD)/6_final.def
	-@$(SIGNOFF_STEP) floorplan_final $(OWN_ENV) scripts/check_floorplan.sh $(FINAL_FLOW_BUILD)/6_final.def
	-@$(SIGNOFF_STEP) write_latency $(MAKE) --no-print-directory -C tests/write_latency
	-@$(SIGNOFF_STEP) revisions $(MAKE) --no-print-directory final-compare
	-@$(SIGNOFF_STEP) release_base $(MAKE) --no-print-directory layout-compare-def
	-@$(SIGNOFF_STEP) release_final $(MAKE) --no-print-directory final-layout-compare-def
	-@$(SIGNOFF_STEP) eco1 signoff run signoff/$(DESIGN_NAME)_eco1.toml --out $(SIGNOFF_DIR)/$(DESIGN_NAME)_eco1
	-@$(SIGNOFF_STEP) final_eco1 signoff run signoff/$(DESIGN_NAME)_final_eco1.toml --out $(SIGNOFF_DIR)/$(DESIGN_NAME)_final_eco1
	-@$(SIGNOFF_STEP) eco1_resets $(MAKE) --no-print-directory -C tests/eco1_resets BUILD=$(SIGNOFF_DIR)/eco1_resets
	-@$(SIGNOFF_STEP) xcheck_eco1 $(MAKE) --no-print-directory -C tests/xcheck run \
	  BUILD=$(SIGNOFF_DIR)/xcheck_eco1 SYNTH_NETLIST=$(abspath $(ECO1_NETLIST)) RTL_FILES="$(abspath $(ECO1_RTL_FILES))"
	-@$(SIGNOFF_STEP) xcheck_final_eco1 $(MAKE) --no-print-directory -C tests/xcheck run \
	  BUILD=$(SIGNOFF_DIR)/xcheck_final_eco1 SYNTH_NETLIST=$(abspath $(ECO1_FINAL_NETLIST)) \
	  RTL_FILES="$(abspath $(ECO1_FINAL_RTL_FILES))"
	-@$(SIGNOFF_STEP) scan_eco1 $(MAKE) --no-print-directory -C tests/scan_shift run \
	  FLOW_BUILD=$(ECO1_FLOW) ODB=$(ECO1_RESULTS)/6_final.odb BUILD=$(SIGNOFF_DIR)/scan_eco1
	-@$(SIGNOFF_STEP) scan_final_eco1 $(MAKE) --no-print-directory -C tests/scan_shift run \
	  FLOW_BUILD=$(ECO1_FINAL_FLOW) ODB=$(ECO1_FINAL_RESULTS)/6_final.odb BUILD=$(SIGNOFF_DIR)/scan_final_eco1
	-@$(SIGNOFF_STEP) clocks_eco1 $(OWN_ENV) scripts/clock_report.sh \
	  --spef-slow $(SIGNOFF_DIR)/$(DESIGN_NAME)_eco1/$(SPEF_SLOW) --spef-fast $(SIGNOFF_DIR)/$(DESIGN_NAME)_eco1/$(SPEF_FAST) \
	  $(ECO1_FLOW)/6_final.def
	-@$(SIGNOFF_STEP) clocks_final_eco1 $(OWN_ENV) scripts/clock_report.sh \
	  --spef-slow $(SIGNOFF_DIR)/$(DESIGN_NAME)_final_eco1/$(SPEF_SLOW) \
	  --spef-fast $(SIGNOFF_DIR)/$(DESIGN_NAME)_final_eco1/$(SPEF_FAST) $(ECO1_FINAL_FLOW)/6_final.def
	-@$(SIGNOFF_STEP) floorplan_eco1 $(OWN_ENV) scripts/check_floorplan.sh $(ECO1_FLOW)/6_final.def
	-@$(SIGNOFF_STEP) floorplan_final_eco1 $(OWN_ENV) scripts/check_floorplan.sh $(ECO1_FINAL_FLOW)/6_final.def
	-@$(SIGNOFF_STEP) release_eco1 $(LAYOUT_COMPARE) $(LAYOUT_REFERENCE)/$(DESIGN_NAME)_base.layout $(ECO1_FLOW)/6_final.def
	-@$(SIGNOFF_STEP) release_final_eco1 $(LAYOUT_COMPARE) $(LAYOUT_REFERENCE)/$(DESIGN_NAME)_final.layout \
	  $(ECO1_FINAL_FLOW)/6_final.def
	$(call eco_level_steps,eco2,ECO2,base)
	$(call eco_level_steps,final_eco2,ECO2_FINAL,final)
	$(call eco_level_steps,eco3,ECO3,base)
	$(call eco_level_steps,final_eco3,ECO3_FINAL,final)
	-@$(SIGNOFF_STEP) eco23_resets $(MAKE) --no-print-directory -C tests/eco1_resets BUILD=$(SIGNOFF_DIR)/eco23_resets \
	  REVISIONS="eco2 eco2_final eco3 eco3_final"
	$(call eco_level_steps,eco4,ECO4,base)
	$(call eco_level_steps,final_eco4,ECO4_FINAL,final)
	-@$(SIGNOFF_STEP) eco4_resets $(MAKE) --no-print-directory -C tests/eco1_resets BUILD=$(SIGNOFF_DIR)/eco4_resets \
	  REVISIONS="eco4 eco4_final"
	-@$(SIGNOFF_STEP) coef_lost $(MAKE) --no-print-directory -C tests/eco4_coef_lost BUILD=$(SIGNOFF_DIR)/coef_lost
	-@$(SIGNOFF_STEP) coef_lost_eco3 $(MAKE) --no-print-directory -C tests/eco4_coef_lost eco3-expect-fail \
	  BUILD=$(SIGNOFF_DIR)/coef_lost_eco3
	-@$(SIGNOFF_STEP) coef_lost_gates $(MAKE) --no-print-directory -C tests/eco4_coef_lost netlist \
	  BUILD=$(SIGNOFF_DIR)/coef_lost_gates NETLIST_eco4=$(ECO4_RESULTS)/6_final.v NETLIST_eco4_final=$(ECO4_FINAL_RESULTS)/6_final.v
	-@$(SIGNOFF_STEP) reset_race $(MAKE) --no-print-directory eco4-reset-race eco4-final-reset-race
	-@$(SIGNOFF_STEP) offset_paths $(MAKE) --no-print-directory eco4-offset-paths eco4-final-offset-paths
	-@$(SIGNOFF_STEP) fill_survivor $(MAKE) --no-print-directory -C tests/eco4_fill_survivor BUILD=$(SIGNOFF_DIR)/fill_survivor
	-@$(SIGNOFF_STEP) derivative $(MAKE) --no-print-directory signoff-lr SIGNOFF_LR_LAYOUTS=
	-@$(SIGNOFF_STEP) offset_restart $(MAKE) --no-print-directory -C tests/offset_restart offset-restart unchanged-runs \
	  BUILD=$(SIGNOFF_DIR)/offset_restart
	-@$(SIGNOFF_STEP) offset_restart_gates $(MAKE) --no-print-directory -C tests/offset_restart netlist \
	  BUILD=$(SIGNOFF_DIR)/offset_restart_gates NETLIST_eco4=$(ECO4_RESULTS)/6_final.v \
	  NETLIST_eco4_final=$(ECO4_FINAL_RESULTS)/6_final.v NETLIST_lr=$(LR_RESULTS)/6_final.v \
	  NETLIST_lr_final=$(LR_FINAL_RESULTS)/6_final.v
	@echo "==== sign-off summary"
	@awk -F '\t' '{ printf "%-16s %-5s %6d s\n", $$1, $$2, $$3 } $$2 != "PASS" { failed++ } \
	  END { exit failed > 0 }' $(SIGNOFF_DIR)/steps/steps.tsv
