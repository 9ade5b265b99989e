# Tools of the team and how the build calls them

SYNTH ?= gatesyn
PNR ?= /usr/local/bin/laypnr
SIM ?= poppy
EQCHECK ?= eqcheck

# Netlist from the RTL list (SYNTH_DIR, RTL_FILES, SDC_FILE in the environment)
SYNTH_RUN = $(SYNTH) $(ROOT)/tools/synth.tcl

# Layout tool as the stock make flow runs it
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR)

# Layout tool on a script of the project's own
PNR_RUN = $(PNR) -no_splash -exit

# Simulation of a file list: $(call SIM_RUN,FILELIST,TOP,PLUSARGS)
SIM_RUN = $(SIM) sim -f $(1) --top $(2) --threads 4 $(3)
