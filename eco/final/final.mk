# Final revision with digital gain

FINAL_BUILD ?= build/final
FINAL_SRC = $(FINAL_BUILD)/src
FINAL_PATCHES = eco/final/rtl.patch eco/final/tb.patch
FINAL_STAMP = $(FINAL_SRC)/patched.stamp
FINAL_RTL_FILES = $(addprefix $(FINAL_SRC)/,$(RTL_FILES) rtl/gain_stage.sv)
FINAL_NETLIST = $(FINAL_BUILD)/synth/$(DESIGN_NAME).v
FINAL_FLOW_BUILD = $(FINAL_BUILD)/flow

.PHONY: final-rtl final-synth final-compare

# Copy the frozen sources and patch the copy
# Patches go in with no fuzz, so that a base change near a hunk stops the
# build here instead of leaving a quietly misplaced edit.
$(FINAL_STAMP): $(FINAL_PATCHES) $(sort $(wildcard rtl/*.sv tb/* model/*)) eco/final/final.mk
	@echo "final revision sources in $(FINAL_SRC)"
	rm -rf $(FINAL_SRC) $(FINAL_SRC).new
	mkdir -p $(FINAL_SRC).new
	cp -r rtl tb model $(FINAL_SRC).new/
	@for patch in $(FINAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(FINAL_SRC).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch \
	    || { echo "$$patch does not apply to the base sources"; exit 1; }; \
	done
	@if find $(FINAL_SRC).new -name '*.rej' | grep -q .; then echo "rejected hunks left in $(FINAL_SRC).new"; exit 1; fi
	@for file in $(FINAL_RTL_FILES); do \
	  test -f $(FINAL_SRC).new/$${file#$(FINAL_SRC)/} || { echo "patched copy has no $$file"; exit 1; }; \
	done
	mv $(FINAL_SRC).new $(FINAL_SRC)
	touch $@

final-rtl: $(FINAL_STAMP)

# Synthesize the patched copy with the base's script and settings
$(FINAL_NETLIST): $(FINAL_STAMP) $(SDC_FILE) tools/synth.tcl tools/tools.mk
	@echo "synthesis of the final revision from $(words $(FINAL_RTL_FILES)) files"
	mkdir -p $(@D)
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" RTL_FILES="$(FINAL_RTL_FILES)" SDC_FILE=$(SDC_FILE) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "synthesis wrote no netlist, see $(@D)/synth.log"; exit 1; }
	@cat $(@D)/synth_results.txt

final-synth: $(FINAL_NETLIST)

# Compare macro placement and the Metal5 and TopMetal1 supply shapes with the base
final-compare:
	@echo "comparing $(FLOW_BUILD)/6_final.def with $(FINAL_FLOW_BUILD)/6_final.def"
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) BASE_DEF=$(FLOW_BUILD)/6_final.def \
	FINAL_DEF=$(FINAL_FLOW_BUILD)/6_final.def openroad -no_init -no_splash -threads 2 -exit scripts/compare_revisions.tcl

# Lay out the patched copy on the base's floorplan database
# Outline, rows, tracks, pins, macros, keep-outs and grid are read from the
# base's 2_floorplan.odb, and the stages from placement on run as for the base.
final-layout: $(FINAL_STAMP) $(FLOW_BUILD)/2_floorplan.def
	$(MAKE) --no-print-directory final BUILD=$(FINAL_FLOW_BUILD) RTL_FILES="$(FINAL_RTL_FILES)" \
	  FLOORPLAN_FROM=$(RESULTS)/2_floorplan.odb

# Floorplan stage of the final revision
# It runs inside the stock flow, for its loading and repair helpers and the
# settings of flow/config.mk.
FLOORPLAN_FROM_INPUTS = $(if $(FLOORPLAN_FROM),$(FLOORPLAN_FROM) eco/final/floorplan.tcl)
FLOORPLAN_FROM_STAGE = $(ORFS) run RUN_SCRIPT=$(ROOT)/eco/final/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan \
	BASE_FLOORPLAN=$(FLOORPLAN_FROM)

.PHONY: final-layout
