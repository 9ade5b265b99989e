# Hand-off views of both revisions

HANDOFF_DIR = $(ROOT)/build/handoff
HANDOFF_SCRATCH = $(ROOT)/build/handoff-scratch
HANDOFF_THREADS = 4
HANDOFF_STEPS = $(ROOT)/scripts/handoff

# Parasitics
# Sign-off extracts with the flow's rules and takes maximum and minimum RC as
# the nominal capacitance times 1.12 and 0.88, with resistance nominal. Each
# corner's SPEF is scaled the same way, so that a chip team that times the
# block with it reads what sign-off read. The factors are given as
# resistance,capacitance for each corner. The timing models are written in
# this order, one corner a session, and the abstract is kept from the slow
# session.
HANDOFF_CORNERS = fast=1.00,0.88 typ=1.00,1.00 slow=1.00,1.12
HANDOFF_CORNER_NAMES = $(foreach entry,$(HANDOFF_CORNERS),$(firstword $(subst =, ,$(entry))))
HANDOFF_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Liberty of each corner for the netlist and constraint checks, cells and then
# memories, as sign-off reads them
# A derivative names its own delay buffer for its targets.
HANDOFF_BUFFER_RAM = RM_IHPSG13_2P_512x32_c2_bm_bist
handoff_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(SRAM_DIR)/lib/$(HANDOFF_BUFFER_RAM)_$(2).lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$(2).lib
HANDOFF_LIBS_slow = $(call handoff_libs,slow_1p08V_125C,slow_1p08V_125C)
HANDOFF_LIBS_typ = $(call handoff_libs,typ_1p20V_25C,typ_1p20V_25C)
HANDOFF_LIBS_fast = $(call handoff_libs,fast_1p32V_m40C,fast_1p32V_m55C)
HANDOFF_LINK_LIBS = $(HANDOFF_LIBS_slow)
HANDOFF_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/$(HANDOFF_BUFFER_RAM).lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Constraints that read without the sign-off helper, their generator and check
# A derivative whose functional constraints source the block's names them in
# HANDOFF_FUNC_SDC, and the step writes them out whole before generating.
HANDOFF_SDC_DIR = $(ROOT)/constraints/handoff
HANDOFF_SDC_CHECK = $(ROOT)/scripts/handoff_check_sdc.tcl
HANDOFF_FUNC_SDC =

# Release whose layout and abstract a revision keeps
HANDOFF_RELEASE = 1.0

HANDOFF_TARGETS = handoff final-handoff eco1-handoff eco1-final-handoff eco3-handoff eco3-final-handoff \
	eco4-handoff eco4-final-handoff
.PHONY: $(HANDOFF_TARGETS)

# Revision, views and routed layout of each target
# An ECO revision's views go in a folder of their own, and its layout and
# abstract are compared with release 1.0's of the revision that it changes.
handoff: REVISION = base
handoff: VIEW_NAME = base
handoff: LAYOUT = $(FLOW_BUILD)
final-handoff: REVISION = final
final-handoff: VIEW_NAME = final
final-handoff: LAYOUT = $(abspath $(FINAL_FLOW_BUILD))
eco1-handoff: REVISION = base
eco1-handoff: VIEW_NAME = eco1
eco1-handoff: LAYOUT = $(ECO1_FLOW)
eco1-final-handoff: REVISION = final
eco1-final-handoff: VIEW_NAME = final_eco1
eco1-final-handoff: LAYOUT = $(ECO1_FINAL_FLOW)
eco3-handoff: REVISION = base
eco3-handoff: VIEW_NAME = eco3
eco3-handoff: LAYOUT = $(ECO3_FLOW)
eco3-final-handoff: REVISION = final
eco3-final-handoff: VIEW_NAME = final_eco3
eco3-final-handoff: LAYOUT = $(ECO3_FINAL_FLOW)
eco4-handoff: REVISION = base
eco4-handoff: VIEW_NAME = eco4
eco4-handoff: LAYOUT = $(ECO4_FLOW)
eco4-final-handoff: REVISION = final
eco4-final-handoff: VIEW_NAME = final_eco4
eco4-final-handoff: LAYOUT = $(ECO4_FINAL_FLOW)

# Environment of every step of the targets $(1)
define handoff_environment
$(1): VIEWS = $$(HANDOFF_DIR)/$$(VIEW_NAME)
$(1): WORK = $$(HANDOFF_SCRATCH)/$$(VIEW_NAME)
$(1): STEP_ENV = PLATFORM_DIR=$$(PLATFORM_DIR) SRAM_DIR=$$(SRAM_DIR) DESIGN_NAME=$$(DESIGN_NAME) \
	REVISION=$$(VIEW_NAME) LAYOUT=$$(LAYOUT) VIEWS=$$(VIEWS) WORK=$$(WORK) HANDOFF_CORNERS="$$(HANDOFF_CORNERS)" \
	BUFFER_RAM=$$(HANDOFF_BUFFER_RAM) FUNC_SDC=$$(HANDOFF_FUNC_SDC)
$(1): RUN = $$(STEP_ENV) $$(HANDOFF_STEPS)/run.sh
endef

$(eval $(call handoff_environment,$(HANDOFF_TARGETS)))

# Views of one revision
# The flow's own folders are only read. Each step stops the hand-off when it
# fails, and keeps its tool's whole output in a log under WORK. A revision
# with no earlier release to keep leaves that compare out and says so.
define handoff_views
	@echo "hand-off views of the $(VIEW_NAME) revision from $(LAYOUT)"
	@$(STEP_ENV) $(HANDOFF_STEPS)/prepare.sh

	@echo "writing the netlist"
	@DEF=$(LAYOUT)/6_final.def NETLIST=$(VIEWS)/$(DESIGN_NAME).v \
	  $(RUN) $(WORK)/netlist.log openroad -no_splash -threads 1 -exit $(HANDOFF_STEPS)/netlist.tcl

	@echo "extracting parasitics at each corner"
	@DEF=$(LAYOUT)/6_final.def RULES=$(HANDOFF_RULES) $(STEP_ENV) $(HANDOFF_STEPS)/extract.sh

	@echo "writing the abstract and one timing model a corner"
	@FLOW_MAKE="$(ORFS)" THREADS=$(HANDOFF_THREADS) $(STEP_ENV) $(HANDOFF_STEPS)/models.sh

	@echo "checking the abstract against the layout"
	@DEF=$(LAYOUT)/6_final.def LEF=$(VIEWS)/$(DESIGN_NAME).lef PORTS=$(WORK)/ports.txt COUNTS=$(WORK)/counts.txt \
	  $(RUN) $(WORK)/check_layout.log openroad -no_splash -threads 1 -exit $(HANDOFF_STEPS)/check_layout.tcl

	@echo "$(if $(HANDOFF_RELEASE),comparing the layout and the abstract with release $(HANDOFF_RELEASE),the $(VIEW_NAME) revision keeps no earlier release to compare with)"
	$(if $(HANDOFF_RELEASE),@$(RUN) $(WORK)/release_compare.log python3 $(ROOT)/scripts/layout_compare.py \
	  $(LAYOUT_REFERENCE)/$(DESIGN_NAME)_$(REVISION).layout $(LAYOUT)/6_final.def \
	  $(LAYOUT_REFERENCE)/$(DESIGN_NAME)_$(REVISION)_abstract.layout $(VIEWS)/$(DESIGN_NAME).lef)

	@echo "checking the abstract's antenna areas against the layout"
	@DEF=$(LAYOUT)/6_final.def LEF=$(VIEWS)/$(DESIGN_NAME).lef \
	  $(RUN) $(WORK)/check_antenna.log openroad -python -no_init -no_splash -threads 1 $(HANDOFF_STEPS)/check_antenna.py

	@echo "checking the timing models' ports"
	@for corner in $(HANDOFF_CORNER_NAMES); do \
	  PORTS=$(WORK)/ports.txt MODEL=$(VIEWS)/$(DESIGN_NAME)_$$corner.lib \
	    $(RUN) $(WORK)/check_$$corner.log sta -no_splash -threads 1 -exit $(HANDOFF_STEPS)/check_timing.tcl || exit 1; \
	done

	@echo "checking the netlist"
	@PORTS=$(WORK)/ports.txt COUNTS=$(WORK)/counts.txt NETLIST=$(VIEWS)/$(DESIGN_NAME).v LINK_LIBS="$(HANDOFF_LINK_LIBS)" \
	  $(RUN) $(WORK)/check_netlist.log sta -no_splash -threads 1 -exit $(HANDOFF_STEPS)/check_timing.tcl

	@echo "checking clock-to-output by corner and the GDS"
	@$(RUN) $(WORK)/check_views.log $(PYTHON_EXE) $(HANDOFF_STEPS)/check_views.py $(VIEWS) $(DESIGN_NAME) $(WORK)/counts.txt

	@echo "writing and checking the constraints of each corner"
	@SDC_DIR=$(HANDOFF_SDC_DIR) SDC_CHECK=$(HANDOFF_SDC_CHECK) NETLIST=$(VIEWS)/$(DESIGN_NAME).v THREADS=$(HANDOFF_THREADS) \
	  LEFS="$(HANDOFF_LEFS)" $(foreach corner,$(HANDOFF_CORNER_NAMES),LIBS_$(corner)="$(HANDOFF_LIBS_$(corner))") \
	  $(STEP_ENV) $(HANDOFF_STEPS)/constraints.sh

	@echo "writing the manifest"
	@SDC_DIR=$(patsubst $(ROOT)/%,%,$(HANDOFF_SDC_DIR)) $(STEP_ENV) $(HANDOFF_STEPS)/manifest.sh
	@echo "hand-off views of the $(VIEW_NAME) revision: done"
endef

$(HANDOFF_TARGETS):
	$(handoff_views)
