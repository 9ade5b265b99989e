# Layout of the long-reach derivative

LR_FLOW_BUILD = $(LR_BUILD)/flow
LR_FINAL_FLOW_BUILD = $(LR_FINAL_BUILD)/flow
LR_FLOORPLAN_ODB = $(abspath $(LR_FLOW_BUILD))/results/ihp-sg13g2/$(DESIGN_NAME)/base/2_floorplan.odb

# Last target of the stages to run, such as place, cts or image
LR_STAGE ?= final

# Files that the derivative's settings read besides the stages' own
LR_LAYOUT_INPUTS = flow/config.mk lr/floorplan.tcl constraints/cpri_dfr_func.sdc lr/spares.tcl lr/spares_revision.py \
	eco/eco2/islands.py eco/eco2/place.tcl eco/nets.tcl tools/route_repair.tcl tools/route_repair_lr.tcl

# Run the Makefile's stages with the derivative's settings
# $(1): build folder, $(2): RTL files, $(3): targets, $(4): further variables
# The constraints and the buffer macro go in by the environment, because a
# command-line SDC_FILE would also override the layout flow's own.
define lr_stages
	SDC_FILE=$(LR_SDC_FILE) BUFFER_RAM=$(LR_BUFFER_RAM) $(MAKE) --no-print-directory $(3) BUILD=$(1) \
	  RTL_FILES="$(2)" FLOW_CONFIG=lr/config.mk \
	  LAYOUT_INPUTS="$(LR_LAYOUT_INPUTS)" $(4)
endef

.PHONY: lr-layout lr-final-layout

# Lay out the base on its own floorplan
lr-layout: $(LR_BUILD)/src/patched.stamp
	$(call lr_stages,$(LR_FLOW_BUILD),$(LR_RTL_FILES),$(LR_STAGE))

# Lay out the final revision on the base's floorplan database
# Outline, pins, macros, keep-outs and grid come from the base, as in the
# block's final revision.
lr-final-layout: $(LR_BUILD)/src/patched.stamp $(LR_FINAL_BUILD)/src/patched.stamp
	$(call lr_stages,$(LR_FLOW_BUILD),$(LR_RTL_FILES),floorplan)
	$(call lr_stages,$(LR_FINAL_FLOW_BUILD),$(LR_FINAL_RTL_FILES),$(LR_STAGE),FLOORPLAN_FROM=$(LR_FLOORPLAN_ODB))
