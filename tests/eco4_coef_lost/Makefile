# COEF_LOST runs of release 1.4

ROOT := $(abspath ../..)
PDK_ROOT ?= /opt/pdk
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include $(ROOT)/tools/tools.mk
include $(ROOT)/tests/block_models.mk

ECO4_BUILD ?= $(ROOT)/build/eco4
ECO4_FINAL_BUILD ?= $(ROOT)/build/eco4_final
ECO3_BUILD ?= $(ROOT)/build/eco3
ECO3_FINAL_BUILD ?= $(ROOT)/build/eco3_final
BUILD ?= $(ROOT)/build/eco4_coef_lost
RESULTS ?= $(BUILD)/runs.tsv

# Routed netlists of the two ECO 4 layouts
NETLIST_eco4 ?=
NETLIST_eco4_final ?=

# SHORT=1 takes every third to sixth offset of each sweep and two points of a
# local reset, for CI
SHORT ?= 0
PLUSARGS = $(if $(filter 1,$(SHORT)),+short)

# Patched copies by revision
SOURCES_eco4 = $(ECO4_BUILD)/src
SOURCES_eco4_final = $(ECO4_FINAL_BUILD)/src
SOURCES_eco3 = $(ECO3_BUILD)/src
SOURCES_eco3_final = $(ECO3_FINAL_BUILD)/src

BENCH_FILES = model/cpri_dfr_model_pkg.sv tb/cpri_dfr_if.sv tb/cpri_dfr_tb_pkg.sv
TEST_FILES = $(CURDIR)/coef_lost_pkg.sv $(CURDIR)/tb_coef_lost.sv

# Runs are named KIND.REVISION
RTL_RUNS = rtl.eco4 rtl.eco4_final
OLD_RUNS = rtl.eco3 rtl.eco3_final
GATE_RUNS = gate.eco4 gate.eco4_final
WRONG_RUN = wrong_word.eco4

# A run's file list, the design first: $(call file_list,RUN)
rtl_design = $(SOURCES_$(1))/rtl/cpri_dfr_pkg.sv $(filter-out %/cpri_dfr_pkg.sv,$(sort $(wildcard $(SOURCES_$(1))/rtl/*.sv)))
design_files = $(if $(filter gate,$(basename $(1))),+define+NETLIST $(NETLIST_$(subst .,,$(suffix $(1)))),$(call rtl_design,$(subst .,,$(suffix $(1)))))
# The stale-mark cases force the ECO 4 RTL's mark by name, so they run on it alone
STALE_RUNS = rtl.eco4 rtl.eco4_final wrong_word.eco4
file_list = printf '%s\n' +define+FUNCTIONAL $(if $(filter $(STALE_RUNS),$(1)),+define+STALE_MARK) \
	$(MODEL_FILES) $(call design_files,$(1)) \
	$(addprefix $(SOURCES_$(subst .,,$(suffix $(1))))/,$(BENCH_FILES)) $(TEST_FILES)

# The wrong-word run expects a word that the bench never wrote. Every word
# then reads as lost, so the COEF_LOST rules fire beside the memory check.
EXTRA_wrong_word = +expect_wrong_word +short

# Failure lines that the expected failures must show
COEF_LOST_FAILURE = COEF_LOST
WRONG_WORD_FAILURE = holds neither its old nor its new word

# Each run takes the simulator's four threads, so the runs go one at a time
.NOTPARALLEL:
.PHONY: eco4-coef-lost eco3-expect-fail netlist wrong-word-expect-fail sources eco3-sources \
	$(RTL_RUNS) $(OLD_RUNS) $(GATE_RUNS) $(WRONG_RUN)

# Run both ECO 4 revisions, then fail if any run failed
eco4-coef-lost: sources
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/rtl.tsv
	-@$(MAKE) --no-print-directory -k $(RTL_RUNS) RESULTS=$(BUILD)/rtl.tsv
	@echo "==== COEF_LOST on the ECO 4 RTL"
	@$(call summary,$(BUILD)/rtl.tsv,PASS,$(words $(RTL_RUNS)))

# Release 1.3 never sets COEF_LOST, so each run must fail, and only on it
eco3-expect-fail: eco3-sources
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/eco3.tsv
	-@$(MAKE) --no-print-directory -k $(OLD_RUNS) RESULTS=$(BUILD)/eco3.tsv
	@echo "==== COEF_LOST on the ECO 3 RTL, expected to fail"
	@$(call expect_failure,$(OLD_RUNS),$(COEF_LOST_FAILURE))
	@$(call summary,$(BUILD)/eco3.tsv,FAIL,$(words $(OLD_RUNS)))

# Routed netlists of both revisions
netlist: sources
	@test -n "$(NETLIST_eco4)" -a -n "$(NETLIST_eco4_final)" || \
	  { echo "set NETLIST_eco4 and NETLIST_eco4_final to the routed netlists"; exit 1; }
	@test -s "$(NETLIST_eco4)" || { echo "no netlist $(NETLIST_eco4)"; exit 1; }
	@test -s "$(NETLIST_eco4_final)" || { echo "no netlist $(NETLIST_eco4_final)"; exit 1; }
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/gate.tsv
	-@$(MAKE) --no-print-directory -k $(GATE_RUNS) RESULTS=$(BUILD)/gate.tsv
	@echo "==== COEF_LOST on the netlists"
	@$(call summary,$(BUILD)/gate.tsv,PASS,$(words $(GATE_RUNS)))

# The memory check must catch a word that was not written
wrong-word-expect-fail: sources
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/wrong_word.tsv
	-@$(MAKE) --no-print-directory -k $(WRONG_RUN) RESULTS=$(BUILD)/wrong_word.tsv
	@echo "==== memory check with a wrong word expected, expected to fail"
	@log=$(BUILD)/$(WRONG_RUN)/run.log; \
	grep -m 4 '$(WRONG_WORD_FAILURE)' $$log || { echo "the memory check did not fire"; exit 1; }; \
	grep -E '^SUMMARY' $$log
	@$(call summary,$(BUILD)/wrong_word.tsv,FAIL,1)

# Print the runs of a results file and demand a count of the verdict:
# $(call summary,FILE,VERDICT,COUNT)
summary = touch $(1) && \
	awk -F '\t' '{ printf "%-12s %-12s %-5s %4d s\n", $$1, $$2, $$3, $$4 } $$3 == "$(2)" { count++ } \
	  END { if (count != $(3)) { printf "%d of $(3) runs gave $(2)\n", count; exit 1 } }' $(1)

# Show the first failure lines of each run, and demand that every failure
# line names the expected check: $(call expect_failure,RUNS,TEXT)
expect_failure = \
	for run in $(1); do \
	  log=$(BUILD)/$$run/run.log; \
	  echo "first failures of $$run:"; \
	  grep -m 8 -E '^  FAIL |^ERROR' $$log || { echo "$$run shows no failure line"; exit 1; }; \
	  if grep -E '^  FAIL |^ERROR' $$log | grep -qv '$(2)'; then \
	    echo "$$run fails on more than the expected check:"; \
	    grep -E '^  FAIL |^ERROR' $$log | grep -v '$(2)' | head -n 4; exit 1; \
	  fi; \
	  grep -E '^SUMMARY' $$log; \
	done

# Patch the copies of both revisions
sources:
	$(MAKE) --no-print-directory -C $(ROOT) eco4-rtl eco4-final-rtl \
	  ECO4_BUILD=$(ECO4_BUILD) ECO4_FINAL_BUILD=$(ECO4_FINAL_BUILD)

eco3-sources:
	$(MAKE) --no-print-directory -C $(ROOT) eco3-rtl eco3-final-rtl \
	  ECO3_BUILD=$(ECO3_BUILD) ECO3_FINAL_BUILD=$(ECO3_FINAL_BUILD)

# One run, with its progress lines shown and the whole log kept
$(RTL_RUNS) $(OLD_RUNS) $(GATE_RUNS) $(WRONG_RUN):
	$(if $(SIM_RUN),,$(error tools/tools.mk defines no SIM_RUN))
	@mkdir -p $(BUILD)/$@
	@$(call file_list,$@) > $(BUILD)/$@/files.f
	@echo "==== coef_lost, $(basename $@) of $(subst .,,$(suffix $@))$(if $(PLUSARGS), ($(PLUSARGS)))"
	@cd $(BUILD)/$@ && start=$$SECONDS; \
	$(call SIM_RUN,files.f,tb_coef_lost,$(PLUSARGS) $(EXTRA_$(basename $@))) 2>&1 | tee run.log | \
	  grep --line-buffered -E '^(CASE|  FAIL|SWEEP|SUMMARY|FAILED|BENCH|ERROR)'; \
	if grep -q '^BENCH PASS' run.log; then result=PASS; else result=FAIL; fi; \
	printf '%s\t%s\t%s\t%d\n' $(basename $@) $(subst .,,$(suffix $@)) $$result $$((SECONDS - start)) >> $(RESULTS); \
	test $$result = PASS
