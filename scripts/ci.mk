# Continuous integration

CI_DIR = $(ROOT)/build/ci
CI_STEP = CI_DIR=$(CI_DIR) $(ROOT)/scripts/ci_step.sh
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml
PLACED_ODB = $(RESULTS)/3_place.odb
PLACED_DEF = $(FLOW_BUILD)/3_place.def

# Open tools that CI calls beside those of the tool include
CI_OPEN_TOOLS = signoff openroad yosys verilator python3 make awk sha256sum realpath

.PHONY: ci check-tools ci-flow ci-equivalence ci-eco1-bench ci-eco23-bench ci-lr-bench ci-eco4-bench

# Run every step, then fail if any step failed
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/steps.tsv
	-@$(CI_STEP) tools $(MAKE) --no-print-directory check-tools
	-@$(CI_STEP) function signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function
	-@$(CI_STEP) flow $(MAKE) --no-print-directory ci-flow
	-@$(CI_STEP) equivalence $(MAKE) --no-print-directory ci-equivalence
	-@$(CI_STEP) early signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/early
	-@$(CI_STEP) floorplan env FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) scripts/check_floorplan.sh $(PLACED_DEF)
	-@$(CI_STEP) latency $(MAKE) --no-print-directory -C tests/write_latency
	-@$(CI_STEP) eco1_bench $(MAKE) --no-print-directory ci-eco1-bench
	-@$(CI_STEP) eco23_bench $(MAKE) --no-print-directory ci-eco23-bench
	-@$(CI_STEP) lr_bench $(MAKE) --no-print-directory ci-lr-bench
	-@$(CI_STEP) eco4_bench $(MAKE) --no-print-directory ci-eco4-bench
	-@$(CI_STEP) offset_restart $(MAKE) --no-print-directory -C tests/offset_restart offset-restart unchanged-runs \
	  BUILD=$(CI_DIR)/offset_restart
	@echo "==== summary"
	@awk -F '\t' '{ printf "%-12s %-5s %5d s\n", $$1, $$2, $$3; total += $$3 } $$2 != "PASS" { failed++ } \
	  END { printf "%-12s %-5s %5d s\n", "total", "", total; exit failed > 0 }' $(CI_DIR)/steps.tsv

check-tools:
	@missing=0; \
	for tool in $(TOOL_COMMANDS) $(CI_OPEN_TOOLS); do \
	  if command -v $$tool > /dev/null; then echo "found $$tool"; else echo "missing $$tool"; missing=1; fi; \
	done; \
	exit $$missing

# Check the placed design in each mode and with the layout constraints
# The layout constraints cut scan_en from its port, so every scan enable pin is
# untimed there by design. Unconstrained endpoints are judged in the two modes.
PLACE_CHECK = mkdir -p $(CI_DIR)/place/$(2) && \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) ODB=$(PLACED_ODB) SDC=$(1) \
	FUNC_SDC=$(ROOT)/$(SDC_FILE) REPORT_DIR=$(CI_DIR)/place/$(2) PDN_CHECK=flow/pdn_check.tcl ENDPOINTS=$(3) \
	$(PNR_RUN) scripts/check_placed.tcl

ci-flow: place
	$(call PLACE_CHECK,constraints/$(DESIGN_NAME)_func.sdc,func,1)
	$(call PLACE_CHECK,constraints/$(DESIGN_NAME)_shift.sdc,shift,1)
	$(call PLACE_CHECK,$(FLOW_SDC_FILE),layout,0)

# Prove the placed netlist equal to the RTL
EQUIVALENCE_DIR = $(CI_DIR)/equivalence

ci-equivalence: place
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	ODB=$(PLACED_ODB) NETLIST=$(EQUIVALENCE_DIR)/in/placed.v $(PNR_RUN) scripts/write_placed_netlist.tcl
	$(call EQ_CHECK,$(EQUIVALENCE_DIR))

# Run the bench of both ECO 1 revisions on their patched RTL, and the reset
# runs that stand outside it
ci-eco1-bench: eco1-rtl eco1-final-rtl
	signoff run signoff/$(DESIGN_NAME)_eco1.toml --only design,bench --out $(CI_DIR)/eco1_bench
	signoff run signoff/$(DESIGN_NAME)_final_eco1.toml --only design,bench --out $(CI_DIR)/final_eco1_bench
	$(MAKE) --no-print-directory -C tests/eco1_resets BUILD=$(CI_DIR)/eco1_resets

# Run the bench of the ECO 2 and ECO 3 levels on their patched RTL
ECO23_LEVELS = eco2 final_eco2 eco3 final_eco3

ci-eco23-bench: eco2-rtl eco2-final-rtl eco3-rtl eco3-final-rtl
	for level in $(ECO23_LEVELS); do \
	  signoff run signoff/$(DESIGN_NAME)_$$level.toml --only design,bench --out $(CI_DIR)/$${level}_bench || exit 1; \
	done

# Run the bench of both derivative revisions on their patched RTL, then every
# run again in the simulator with the RTL's assertions on, and the READ_OFFSET
# rule on frames of whole buffer turns
ci-lr-bench: lr-rtl lr-final-rtl
	signoff run signoff/$(DESIGN_NAME)_lr.toml --only design,bench --out $(CI_DIR)/lr_bench
	signoff run signoff/$(DESIGN_NAME)_final_lr.toml --only design,bench --out $(CI_DIR)/final_lr_bench
	$(MAKE) --no-print-directory -C tests/lr_assertions BUILD=$(CI_DIR)/lr_assertions
	$(MAKE) --no-print-directory -C tests/lr_offset_rule BUILD=$(CI_DIR)/lr_offset_rule

# Run the bench of both ECO 4 revisions on their patched RTL, the ECO 1 reset
# runs on them, and the link reset swept over a coefficient transfer with
# every third offset
ci-eco4-bench: eco4-rtl eco4-final-rtl
	signoff run signoff/$(DESIGN_NAME)_eco4.toml --only design,bench --out $(CI_DIR)/eco4_bench
	signoff run signoff/$(DESIGN_NAME)_final_eco4.toml --only design,bench --out $(CI_DIR)/final_eco4_bench
	$(MAKE) --no-print-directory -C tests/eco1_resets BUILD=$(CI_DIR)/eco4_resets REVISIONS="eco4 eco4_final"
	$(MAKE) --no-print-directory -C tests/eco4_coef_lost SHORT=1 BUILD=$(CI_DIR)/eco4_coef_lost
