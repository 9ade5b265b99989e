# Buffer trees by the nets they serve

BUFFER_NETS = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	openroad -no_init -no_splash -threads 2 -exit $(ROOT)/scripts/buffer_nets.tcl

.PHONY: buffer-nets

# Trace both routed revisions, which make final and make final-layout build
buffer-nets:
	DEF=$(FLOW_BUILD)/6_final.def NETLIST=$(NETLIST) $(BUFFER_NETS)
	DEF=$(abspath $(FINAL_FLOW_BUILD))/6_final.def NETLIST=$(abspath $(FINAL_FLOW_BUILD))/synth/$(DESIGN_NAME).v \
	$(BUFFER_NETS)

# Load, slew and delay of the scan_en tree on sign-off's slow-corner
# parasitics, which make signoff leaves under build/signoff. The port is
# driven as the constraints drive every input, and the period is the shift
# clock's.
SCAN_ENABLE_REPORT = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) CORNER=slow SHIFT_PERIOD_NS=40 \
	DRIVING_CELL=sg13g2_buf_4 openroad -no_init -no_splash -threads 2 -exit $(ROOT)/scripts/scan_enable_report.tcl

.PHONY: scan-enable-report

scan-enable-report:
	DEF=$(FLOW_BUILD)/6_final.def SPEF=$(SIGNOFF_DIR)/$(DESIGN_NAME)/$(SPEF_SLOW) $(SCAN_ENABLE_REPORT)
	DEF=$(abspath $(FINAL_FLOW_BUILD))/6_final.def SPEF=$(SIGNOFF_DIR)/$(DESIGN_NAME)_final/$(SPEF_SLOW) \
	$(SCAN_ENABLE_REPORT)
