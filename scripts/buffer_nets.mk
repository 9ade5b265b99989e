# Buffer trees by the nets they serve

BUFFER_NETS = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	openroad -no_init -no_splash -threads 2 -exit $(ROOT)/scripts/buffer_nets.tcl

.PHONY: buffer-nets

# Trace both routed revisions, which make final and make final-layout build
buffer-nets:
	DEF=$(FLOW_BUILD)/6_final.def NETLIST=$(NETLIST) $(BUFFER_NETS)
	DEF=$(abspath $(FINAL_FLOW_BUILD))/6_final.def NETLIST=$(abspath $(FINAL_FLOW_BUILD))/synth/$(DESIGN_NAME).v \
	$(BUFFER_NETS)
