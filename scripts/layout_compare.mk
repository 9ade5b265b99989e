# Layout compare against release 1.0

LAYOUT_REFERENCE = $(ROOT)/runs/release_1.0
LAYOUT_COMPARE = python3 $(ROOT)/scripts/layout_compare.py

.PHONY: layout-compare final-layout-compare layout-compare-def final-layout-compare-def

# Revision, routed layout and abstract of each target
layout-compare layout-compare-def: REVISION = base
layout-compare layout-compare-def: LAYOUT_DEF = $(FLOW_BUILD)/6_final.def
layout-compare: HANDOFF_TARGET = handoff
final-layout-compare final-layout-compare-def: REVISION = final
final-layout-compare final-layout-compare-def: LAYOUT_DEF = $(abspath $(FINAL_FLOW_BUILD))/6_final.def
final-layout-compare: HANDOFF_TARGET = final-handoff
LAYOUT_ABSTRACT = $(HANDOFF_DIR)/$(REVISION)/$(DESIGN_NAME).lef

# Compare the routed layout alone
layout-compare-def final-layout-compare-def:
	$(LAYOUT_COMPARE) $(LAYOUT_REFERENCE)/$(DESIGN_NAME)_$(REVISION).layout $(LAYOUT_DEF)

# Compare the routed layout and the abstract of the hand-off views
layout-compare final-layout-compare:
	@test -f $(LAYOUT_ABSTRACT) || { echo "layout compare: FAIL, no abstract at $(LAYOUT_ABSTRACT)"; \
	  echo "make $(HANDOFF_TARGET) writes it, and make $@-def compares the routed layout alone"; exit 1; }
	$(LAYOUT_COMPARE) $(LAYOUT_REFERENCE)/$(DESIGN_NAME)_$(REVISION).layout $(LAYOUT_DEF) \
	  $(LAYOUT_REFERENCE)/$(DESIGN_NAME)_$(REVISION)_abstract.layout $(LAYOUT_ABSTRACT)
