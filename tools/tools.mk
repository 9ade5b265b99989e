# Tools of the team and how the build calls them

SYNTH ?= gatesyn
PNR ?= /usr/local/bin/laypnr
SIM ?= poppy
EQCHECK ?= eqcheck

# Netlist from the RTL list (SYNTH_DIR, RTL_FILES, SDC_FILE in the environment)
SYNTH_RUN = $(SYNTH) $(ROOT)/tools/synth.tcl

# Layout tool as the stock make flow runs it, with the flag of its tree
# builder's skew bound
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR) CTS_SKEW_FLAG=-max_skew

# Layout tool on a script of the project's own
PNR_RUN = $(PNR) -no_splash -exit

# Simulation of a file list: $(call SIM_RUN,FILELIST,TOP,PLUSARGS)
SIM_RUN = $(SIM) sim -f $(1) --top $(2) --threads 4 $(3)

# Tools that CI expects on PATH
TOOL_COMMANDS = $(SYNTH) $(PNR) $(SIM) $(EQCHECK)

# Placed netlist FOLDER/in/placed.v against the RTL: $(call EQ_CHECK,FOLDER)
# The reference drops scan_out, as the netlist does. eqcheck refuses a path
# through a symbolic link and inputs in its own folder, so it runs in the real
# folder with the inputs one folder below.
EQ_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
EQ_CHECK = \
	$(SYNTH) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
	  --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(RTL_FILES) && \
	{ cat $(ROOT)/tools/eqcheck_job.yaml; printf "  - '%s'\n" $(EQ_LIBERTY); } > $(1)/job.yaml && \
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml
