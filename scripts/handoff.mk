# Hand-off views of both revisions

HANDOFF_DIR = $(ROOT)/build/handoff
HANDOFF_SCRATCH = $(ROOT)/build/handoff-scratch
HANDOFF_THREADS = 4

# Parasitics
# The kit's min and max extraction rules lie 3% in resistance and 11% in
# capacitance either side of its nominal rules on this layout, but their
# capacitance is 2.7 times that of the flow's own rules, which the flow and
# sign-off extract with. The flow's rules are therefore scaled by the kit's
# spread, given here as resistance,capacitance for each corner. The timing
# models are written in this order, one corner a session.
HANDOFF_CORNERS = fast=0.97,0.89 typ=1.00,1.00 slow=1.03,1.11
HANDOFF_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

HANDOFF_LINK_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) DESIGN_NAME=$(DESIGN_NAME)

.PHONY: handoff final-handoff

# Views of one revision: $(call handoff_views,REVISION,FLOW_FOLDER)
# The flow's own folders are only read. The abstract stage runs in a scratch
# work folder whose results hold a link to the final database, the corner's
# parasitics and the final SDC without its set_driving_cell lines, because
# those name the slow library and would add the driver into every arc.
define handoff_views
	@echo "hand-off views of the $(1) revision from $(2)"
	@for file in $(2)/6_final.def $(2)/6_final.gds $(2)/results/ihp-sg13g2/$(DESIGN_NAME)/base/6_final.odb \
	  $(2)/results/ihp-sg13g2/$(DESIGN_NAME)/base/6_final.sdc; do \
	  test -s $$file || { echo "missing $$file, lay out the $(1) revision first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_SCRATCH)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_SCRATCH)/$(1)/results/ihp-sg13g2/$(DESIGN_NAME)/base

	@echo "copying GDS and constraints"
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(DESIGN_NAME).gds
	cp constraints/$(DESIGN_NAME)_func.sdc constraints/$(DESIGN_NAME)_shift.sdc $(HANDOFF_DIR)/$(1)/

	@echo "writing the netlist"
	$(HANDOFF_ENV) DEF=$(2)/6_final.def NETLIST=$(HANDOFF_DIR)/$(1)/$(DESIGN_NAME).v \
	  openroad -no_splash -threads 1 -exit scripts/handoff_netlist.tcl > $(HANDOFF_SCRATCH)/$(1)/netlist.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_SCRATCH)/$(1)/netlist.log; exit 1; }

	@echo "extracting parasitics at each corner"
	@pids=""; for entry in $(HANDOFF_CORNERS); do \
	  corner=$${entry%%=*}; \
	  $(HANDOFF_ENV) DEF=$(2)/6_final.def RULES=$(HANDOFF_RULES) RC_FACTORS=$${entry#*=} \
	    SPEF=$(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_$$corner.spef \
	    openroad -no_splash -threads 1 -exit scripts/handoff_extract.tcl > $(HANDOFF_SCRATCH)/$(1)/extract_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status = 0 || { echo "extraction failed, see $(HANDOFF_SCRATCH)/$(1)/extract_*.log"; exit 1; }

	@echo "writing the abstract and one timing model a corner"
	ln -s $(2)/results/ihp-sg13g2/$(DESIGN_NAME)/base/6_final.odb $(HANDOFF_SCRATCH)/$(1)/results/ihp-sg13g2/$(DESIGN_NAME)/base/6_final.odb
	grep -v '^set_driving_cell' $(2)/results/ihp-sg13g2/$(DESIGN_NAME)/base/6_final.sdc \
	  > $(HANDOFF_SCRATCH)/$(1)/results/ihp-sg13g2/$(DESIGN_NAME)/base/6_final.sdc
	@for entry in $(HANDOFF_CORNERS); do \
	  corner=$${entry%%=*}; \
	  echo "timing model at $$corner"; \
	  cp $(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_$$corner.spef $(HANDOFF_SCRATCH)/$(1)/results/ihp-sg13g2/$(DESIGN_NAME)/base/6_final.spef; \
	  $(ORFS) WORK_HOME=$(HANDOFF_SCRATCH)/$(1) NUM_CORES=$(HANDOFF_THREADS) CORNERS=$$corner do-generate_abstract \
	    > $(HANDOFF_SCRATCH)/$(1)/abstract_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_SCRATCH)/$(1)/abstract_$$corner.log; exit 1; }; \
	  mv $(HANDOFF_SCRATCH)/$(1)/results/ihp-sg13g2/$(DESIGN_NAME)/base/$(DESIGN_NAME)_$$corner.lib $(HANDOFF_DIR)/$(1)/ || exit 1; \
	done
	mv $(HANDOFF_SCRATCH)/$(1)/results/ihp-sg13g2/$(DESIGN_NAME)/base/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(1)/

	@echo "checking the views"
	@cd $(HANDOFF_SCRATCH)/$(1) && status=0; \
	$(HANDOFF_ENV) DEF=$(2)/6_final.def LEF=$(HANDOFF_DIR)/$(1)/$(DESIGN_NAME).lef PORTS=ports.txt COUNTS=counts.txt \
	  openroad -no_splash -threads 1 -exit $(ROOT)/scripts/handoff_check_layout.tcl > check_layout.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)|check:' check_layout.log || { tail -n 5 check_layout.log; status=1; }; \
	for entry in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) PORTS=ports.txt MODEL=$(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_$${entry%%=*}.lib \
	    sta -no_splash -threads 1 -exit $(ROOT)/scripts/handoff_check_timing.tcl > check_$${entry%%=*}.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' check_$${entry%%=*}.log || { tail -n 5 check_$${entry%%=*}.log; status=1; }; \
	done; \
	$(HANDOFF_ENV) PORTS=ports.txt COUNTS=counts.txt NETLIST=$(HANDOFF_DIR)/$(1)/$(DESIGN_NAME).v LINK_LIBS="$(HANDOFF_LINK_LIBS)" \
	  sta -no_splash -threads 1 -exit $(ROOT)/scripts/handoff_check_timing.tcl > check_netlist.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' check_netlist.log || { tail -n 5 check_netlist.log; status=1; }; \
	$(PYTHON_EXE) $(ROOT)/scripts/handoff_check_views.py $(HANDOFF_DIR)/$(1) $(DESIGN_NAME) counts.txt \
	  > check_views.log 2>&1 || status=1; \
	cat check_views.log; \
	test $$status = 0 || { echo "hand-off check of the $(1) revision: FAIL"; exit 1; }

	@echo "writing the manifest"
	@cd $(HANDOFF_DIR)/$(1) && { \
	  echo "$(DESIGN_NAME) hand-off views, $(1) revision, from $(patsubst $(ROOT)/%,%,$(2))"; \
	  echo; \
	  for file in $(DESIGN_NAME).gds $(DESIGN_NAME).lef $(DESIGN_NAME).v \
	    $(foreach corner,slow typ fast,$(DESIGN_NAME)_$(corner).lib) \
	    $(foreach corner,slow typ fast,$(DESIGN_NAME)_$(corner).spef) \
	    $(DESIGN_NAME)_func.sdc $(DESIGN_NAME)_shift.sdc; do \
	    case $$file in \
	      *.gds) source="merged GDS of the flow, 6_final.gds";; \
	      *.lef) source="abstract of the flow's generate_abstract stage, slow session";; \
	      *.v) source="OpenROAD netlist of 6_final.def, without fill cells or supply pins";; \
	      *.lib) source="timing model of the flow's generate_abstract stage, this corner alone, from its SPEF and the final SDC without set_driving_cell";; \
	      *.spef) source="OpenROAD extraction of 6_final.def with rcx_patterns.rules, resistance and capacitance scaled by $$(echo '$(HANDOFF_CORNERS)' | tr ' ' '\n' | grep "^$$(echo $$file | sed 's/.*_\(.*\)\.spef/\1/')=" | cut -d = -f 2)";; \
	      *.sdc) source="copy of constraints/$$file";; \
	    esac; \
	    printf '%s  %s\n    %s\n' "$$(sha256sum $$file | cut -d ' ' -f 1)" "$$file" "$$source"; \
	    head -n 1 $$file | grep -o 'generated-by: [^*]*' | sed 's/^/    /' || true; \
	  done; \
	} > manifest.txt
	@ls -l $(HANDOFF_DIR)/$(1)
	@echo "hand-off views of the $(1) revision: done"
endef

handoff:
	$(call handoff_views,base,$(FLOW_BUILD))

final-handoff:
	$(call handoff_views,final,$(abspath $(FINAL_FLOW_BUILD)))
