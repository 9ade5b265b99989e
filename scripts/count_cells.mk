# Placed cell count by origin

COUNT_CELLS = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	openroad -no_init -no_splash -threads 2 -exit $(ROOT)/scripts/count_cells.tcl

.PHONY: count-cells

# Count both routed revisions, which make final and make final-layout build
count-cells:
	DEF=$(FLOW_BUILD)/6_final.def NETLIST=$(NETLIST) $(COUNT_CELLS)
	DEF=$(abspath $(FINAL_FLOW_BUILD))/6_final.def NETLIST=$(abspath $(FINAL_FLOW_BUILD))/synth/$(DESIGN_NAME).v \
	$(COUNT_CELLS)
