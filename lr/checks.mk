# Long-reach derivative checks and hand-off views

# Read the derivative's layout settings and the hand-off steps first
ifeq ($(LR_FLOW_BUILD),)
$(error lr/checks.mk needs lr/flow.mk read first)
endif
ifeq ($(origin handoff_views),undefined)
$(error lr/checks.mk needs scripts/handoff.mk read first)
endif

LR_FLOW = $(abspath $(LR_FLOW_BUILD))
LR_RESULTS = $(LR_FLOW)/results/ihp-sg13g2/$(DESIGN_NAME)/base
LR_FINAL_FLOW = $(abspath $(LR_FINAL_FLOW_BUILD))
LR_FINAL_RESULTS = $(LR_FINAL_FLOW)/results/ihp-sg13g2/$(DESIGN_NAME)/base
LR_ENV = env FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) BUFFER_RAM=$(LR_BUFFER_RAM)

.PHONY: lr-compare lr-write-latency signoff-lr

# Compare macro placement and the Metal5 and TopMetal1 supply shapes of the two levels
LR_BASE_DEF ?= $(LR_FLOW)/6_final.def
LR_FINAL_DEF ?= $(LR_FINAL_FLOW)/6_final.def

LR_COMPARE = $(LR_ENV) BASE_DEF=$(LR_BASE_DEF) FINAL_DEF=$(LR_FINAL_DEF) \
	openroad -no_init -no_splash -threads 2 -exit scripts/compare_revisions.tcl

lr-compare:
	@echo "comparing $(LR_BASE_DEF) with $(LR_FINAL_DEF)"
	$(LR_COMPARE)

# Measure the write latency on the base's RTL
# The final revision adds its gain after the buffers, so its write side is the base's.
LR_WRITE_LATENCY = $(MAKE) --no-print-directory -C tests/write_latency BUILD=$(ROOT)/build/write_latency_lr \
	RTL_FILES="$(abspath $(LR_RTL_FILES))" BUFFER_RAM=$(LR_BUFFER_RAM)

lr-write-latency: lr-rtl
	$(LR_WRITE_LATENCY)

# Hand-off views of both levels
# They take the 1024x32's views and the derivative's settings, and there is
# no earlier release of the derivative whose layout they must keep.
LR_HANDOFF_TARGETS = lr-handoff lr-final-handoff
.PHONY: $(LR_HANDOFF_TARGETS)

lr-handoff: REVISION = lr
lr-handoff: VIEW_NAME = lr
lr-handoff: LAYOUT = $(LR_FLOW)
lr-final-handoff: REVISION = final_lr
lr-final-handoff: VIEW_NAME = final_lr
lr-final-handoff: LAYOUT = $(LR_FINAL_FLOW)
$(LR_HANDOFF_TARGETS): FLOW_CONFIG = lr/config.mk
$(LR_HANDOFF_TARGETS): NETLIST = $(LAYOUT)/synth/$(DESIGN_NAME).v
$(LR_HANDOFF_TARGETS): HANDOFF_BUFFER_RAM = $(LR_BUFFER_RAM)
$(LR_HANDOFF_TARGETS): HANDOFF_FUNC_SDC = $(LR_SDC_FILE)
$(LR_HANDOFF_TARGETS): HANDOFF_RELEASE =

$(eval $(call handoff_environment,$(LR_HANDOFF_TARGETS)))

$(LR_HANDOFF_TARGETS):
	$(handoff_views)

# Sign-off of both levels with the project's own checks
# LR_SIGNOFF=skip leaves the sign-off command out and records it as skipped,
# which fails the summary. The clock reports read the parasitics that sign-off
# extracted, so they fail too unless an earlier run left them.
LR_SIGNOFF ?= run
LR_STEPS_DIR = $(SIGNOFF_DIR)/steps_lr
LR_STEP = CI_DIR=$(LR_STEPS_DIR) $(ROOT)/scripts/ci_step.sh
SIGNOFF_LR_LAYOUTS ?= lr-layout lr-final-layout

# Record a step that was left out: $(1) its name
lr_skip = printf '%s\tSKIP\t0\n' $(1) >> $(LR_STEPS_DIR)/steps.tsv; echo "==== $(1): SKIP, left out by LR_SIGNOFF=skip"

# Steps of one level: $(1) the level, $(2) its variable prefix, $(3) its RTL files
define lr_level_steps
	-@$(if $(filter skip,$(LR_SIGNOFF)),$(call lr_skip,$(1)),$(LR_STEP) $(1) signoff run \
	  signoff/$(DESIGN_NAME)_$(1).toml --out $(SIGNOFF_DIR)/$(DESIGN_NAME)_$(1))
	-@$(LR_STEP) xcheck_$(1) $(MAKE) --no-print-directory -C tests/xcheck run BUFFER_RAM=$(LR_BUFFER_RAM) \
	  BUILD=$(SIGNOFF_DIR)/xcheck_$(1) SYNTH_NETLIST=$($(2)_FLOW)/synth/$(DESIGN_NAME).v RTL_FILES="$(abspath $(3))"
	-@$(LR_STEP) scan_$(1) $(MAKE) --no-print-directory -C tests/scan_shift run BUFFER_RAM=$(LR_BUFFER_RAM) \
	  FLOW_BUILD=$($(2)_FLOW) ODB=$($(2)_RESULTS)/6_final.odb BUILD=$(SIGNOFF_DIR)/scan_$(1)
	-@$(LR_STEP) clocks_$(1) $(LR_ENV) scripts/clock_report.sh --sdc $(LR_SDC_FILE) \
	  --spef-slow $(SIGNOFF_DIR)/$(DESIGN_NAME)_$(1)/$(SPEF_SLOW) --spef-fast $(SIGNOFF_DIR)/$(DESIGN_NAME)_$(1)/$(SPEF_FAST) \
	  $($(2)_FLOW)/6_final.def
	-@$(LR_STEP) floorplan_$(1) $(LR_ENV) scripts/check_floorplan.sh $($(2)_FLOW)/6_final.def lr/config.mk
endef

# Build both levels to GDS, then judge them one at a time
# Every step runs and reports, and the target fails at the end if any step
# failed or was skipped.
signoff-lr: $(SIGNOFF_LR_LAYOUTS) lr-rtl lr-final-rtl
	@mkdir -p $(LR_STEPS_DIR)
	@rm -f $(LR_STEPS_DIR)/steps.tsv
	$(call lr_level_steps,lr,LR,$(LR_RTL_FILES))
	$(call lr_level_steps,final_lr,LR_FINAL,$(LR_FINAL_RTL_FILES))
	-@$(LR_STEP) revisions_lr $(LR_COMPARE)
	-@$(LR_STEP) write_latency_lr $(LR_WRITE_LATENCY)
	-@$(LR_STEP) assertions_lr $(MAKE) --no-print-directory -C tests/lr_assertions BUILD=$(SIGNOFF_DIR)/lr_assertions
	-@$(LR_STEP) offset_rule_lr $(MAKE) --no-print-directory -C tests/lr_offset_rule BUILD=$(SIGNOFF_DIR)/lr_offset_rule
	@echo "==== derivative sign-off summary"
	@awk -F '\t' '{ printf "%-16s %-5s %6d s\n", $$1, $$2, $$3 } $$2 != "PASS" { failed++ } \
	  END { print (failed ? "derivative sign-off: FAIL, " failed " of " NR " steps did not pass" : \
	  "derivative sign-off: PASS, " NR " steps"); exit failed > 0 }' $(LR_STEPS_DIR)/steps.tsv

# Routed layout pictures of both levels
.PHONY: lr-pictures

lr-pictures: export BUFFER_RAM = $(LR_BUFFER_RAM)
lr-pictures:
	@mkdir -p $(PICTURES_DIR) $(PICTURES_SCRATCH)
	$(call draw_picture,flow/image.tcl,$(LR_FLOW),$(DESIGN_NAME) long-reach base,$(DESIGN_NAME)_lr_routed)
	$(call draw_picture,flow/image.tcl,$(LR_FINAL_FLOW),$(DESIGN_NAME) long-reach final revision,$(DESIGN_NAME)_final_lr_routed)

# Time the paths from the delay buffers at both corners
# The read data is taken two edges after the read, so these paths show the
# margin of the multicycle read at the slow corner and of its hold at the fast.
.PHONY: lr-read-path lr-final-read-path

lr-read-path lr-final-read-path: export BUFFER_RAM = $(LR_BUFFER_RAM)
lr-read-path lr-final-read-path: export FROM_MASTER = $(LR_BUFFER_RAM)
lr-read-path lr-final-read-path: export SDC = $(LR_SDC_FILE)
lr-read-path:
	$(OWN_ENV) scripts/routed_timing.sh $(LR_FLOW)/6_final.def $(LR_FLOW)/read_path
lr-final-read-path:
	$(OWN_ENV) scripts/routed_timing.sh $(LR_FINAL_FLOW)/6_final.def $(LR_FINAL_FLOW)/read_path
