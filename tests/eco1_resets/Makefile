# ECO 1 reset runs outside the sign-off bench

ROOT := $(abspath ../..)
PDK_ROOT ?= /opt/pdk
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include $(ROOT)/tools/tools.mk

ECO1_BUILD ?= $(ROOT)/build/eco1
ECO1_FINAL_BUILD ?= $(ROOT)/build/eco1_final
BUILD ?= $(ROOT)/build/eco1_resets

# Patched copies by revision
SOURCES_eco1 = $(ECO1_BUILD)/src
SOURCES_eco1_final = $(ECO1_FINAL_BUILD)/src
SOURCES_eco2 = $(ROOT)/build/eco2/src
SOURCES_eco2_final = $(ROOT)/build/eco2_final/src
SOURCES_eco3 = $(ROOT)/build/eco3/src
SOURCES_eco3_final = $(ROOT)/build/eco3_final/src
SOURCES_eco4 = $(ROOT)/build/eco4/src
SOURCES_eco4_final = $(ROOT)/build/eco4_final/src

REVISIONS = eco1 eco1_final
TESTS = local_late relock_local
RUNS = $(foreach revision,$(REVISIONS),$(addprefix $(revision).,$(TESTS)))

SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODEL_FILES = \
	$(CELL_MODELS)/sg13g2_udp.v \
	$(CELL_MODELS)/sg13g2_stdcell.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES = model/cpri_dfr_model_pkg.sv tb/cpri_dfr_if.sv tb/cpri_dfr_tb_pkg.sv tb/cpri_dfr_tb.sv

# Each run takes the simulator's four threads, so the runs go one at a time
.NOTPARALLEL:
.PHONY: eco1-extra-tests sources $(RUNS)

# Run every test on both revisions, then fail if any run failed
eco1-extra-tests: sources
	$(if $(SIM_RUN),,$(error tools/tools.mk defines no SIM_RUN))
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/results.tsv
	-@$(MAKE) --no-print-directory -k $(RUNS)
	@echo "==== ECO 1 reset runs"
	@touch $(BUILD)/results.tsv
	@awk -F '\t' '{ printf "%-12s %-14s %-5s %4d s\n", $$1, $$2, $$3, $$4 } $$3 == "PASS" { passed++ } \
	  END { if (passed != $(words $(RUNS))) { printf "%d of $(words $(RUNS)) runs passed\n", passed; exit 1 } }' \
	  $(BUILD)/results.tsv

# Patch both revisions' copies
sources:
	$(MAKE) --no-print-directory -C $(ROOT) $(addsuffix -rtl,$(subst _,-,$(REVISIONS))) \
	  ECO1_BUILD=$(ECO1_BUILD) ECO1_FINAL_BUILD=$(ECO1_FINAL_BUILD)

# One test on one revision, named REVISION.TEST
$(RUNS):
	@mkdir -p $(BUILD)/$@
	@{ printf '%s\n' +define+FUNCTIONAL $(MODEL_FILES) $(SOURCES_$(basename $@))/rtl/cpri_dfr_pkg.sv; \
	  ls $(SOURCES_$(basename $@))/rtl/*.sv | grep -v '/cpri_dfr_pkg.sv$$'; \
	  printf '%s\n' $(addprefix $(SOURCES_$(basename $@))/,$(BENCH_FILES)); } > $(BUILD)/$@/files.f
	@echo "==== $(subst .,,$(suffix $@)) on $(basename $@)"
	@cd $(BUILD)/$@ && start=$$SECONDS && \
	if $(call SIM_RUN,files.f,cpri_dfr_tb,+test=$(subst .,,$(suffix $@))) 2>&1 | tee run.log \
	  && grep -q '^BENCH PASS' run.log; then result=PASS; else result=FAIL; fi; \
	printf '%s\t%s\t%s\t%d\n' $(basename $@) $(subst .,,$(suffix $@)) $$result $$((SECONDS - start)) >> $(BUILD)/results.tsv; \
	test $$result = PASS
