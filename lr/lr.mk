# Release 2.0: the long-reach derivative with 1024-sample delay buffers

LR_BUILD ?= build/lr
LR_FINAL_BUILD ?= build/lr_final
LR_BUFFER_RAM = RM_IHPSG13_2P_1024x32_c2_bm_bist
LR_SDC_FILE = constraints/cpri_dfr_lr_func.sdc

LR_PATCHES = $(ECO3_PATCHES) lr/rtl.patch lr/tb.patch $(OFFSET_RESTART_PATCHES)
LR_FINAL_PATCHES = $(ECO3_FINAL_PATCHES) lr/final_rtl.patch lr/final_tb.patch $(OFFSET_RESTART_PATCHES)
LR_RTL_FILES = $(addprefix $(LR_BUILD)/src/,$(RTL_FILES) rtl/rev_cells.sv)
LR_FINAL_RTL_FILES = $(addprefix $(LR_FINAL_BUILD)/src/,$(RTL_FILES) rtl/gain_stage.sv rtl/rev_cells.sv)
LR_NETLIST = $(LR_BUILD)/synth/$(DESIGN_NAME).v
LR_FINAL_NETLIST = $(LR_FINAL_BUILD)/synth/$(DESIGN_NAME).v

LR_SOURCES = $(ECO23_SOURCES) lr/lr.mk

# Patched copy and netlist of one revision
# $(1): variable prefix, $(2): make target prefix
define lr_sources
$$($(1)_BUILD)/src/patched.stamp: $$($(1)_PATCHES) $$(LR_SOURCES)
	$$(call patched_copy,$$($(1)_BUILD)/src,$$($(1)_PATCHES),$$($(1)_RTL_FILES))

$$($(1)_NETLIST): export BUFFER_RAM = $(LR_BUFFER_RAM)
$$($(1)_NETLIST): SDC_FILE = $(LR_SDC_FILE)
$$($(1)_NETLIST): $$($(1)_BUILD)/src/patched.stamp $(LR_SDC_FILE) $(SDC_FILE) tools/synth.tcl tools/tools.mk
	$$(call patched_synth,$$@,$$($(1)_RTL_FILES))

.PHONY: $(2)-rtl $(2)-synth
$(2)-rtl: $$($(1)_BUILD)/src/patched.stamp
$(2)-synth: $$($(1)_NETLIST)
endef

$(eval $(call lr_sources,LR,lr))
$(eval $(call lr_sources,LR_FINAL,lr-final))
