# Assertion runs of the long-reach derivative

ROOT := $(abspath ../..)
PDK_ROOT ?= /opt/pdk
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/lr_assertions
SOURCES_lr = $(ROOT)/build/lr/src
SOURCES_lr_final = $(ROOT)/build/lr_final/src
SOURCES_late = $(BUILD)/late_prefetch/src

TESTS = workload link_fast link_slow loss_of_frame link_reset local_reset reach registers map_swap strobe offset
RUNS = $(addprefix lr.,$(TESTS)) $(addprefix lr_final.,$(TESTS) gain)

SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODEL_FILES = \
	$(CELL_MODELS)/sg13g2_udp.v \
	$(CELL_MODELS)/sg13g2_stdcell.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES = model/cpri_dfr_model_pkg.sv tb/cpri_dfr_if.sv tb/cpri_dfr_tb_pkg.sv tb/cpri_dfr_tb.sv

# Each run takes the simulator's four threads, so the runs go one at a time
.NOTPARALLEL:
.PHONY: lr-assertions sources late.link_fast $(RUNS)

# Run every bench run of both revisions with the assertions on, then the
# copy with the prefetch one edge late, which must fire the read gap check
lr-assertions: sources
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/results.tsv
	-@$(MAKE) --no-print-directory -k $(RUNS) late.link_fast
	@echo "==== derivative assertion runs"
	@touch $(BUILD)/results.tsv
	@awk -F '\t' '{ printf "%-10s %-14s %-5s %4d s\n", $$1, $$2, $$3, $$4 } $$3 == "PASS" { passed++ } \
	  END { if (passed != $(words $(RUNS)) + 1) { printf "%d of %d runs passed\n", passed, $(words $(RUNS)) + 1; exit 1 } }' \
	  $(BUILD)/results.tsv

# Patch both revisions' copies, and copy the base with the late prefetch
sources:
	$(MAKE) --no-print-directory -C $(ROOT) lr-rtl lr-final-rtl
	rm -rf $(SOURCES_late)
	mkdir -p $(dir $(SOURCES_late))
	cp -r $(SOURCES_lr) $(SOURCES_late)
	patch -d $(SOURCES_late) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/late_prefetch.patch

# File list of one copy: $(1) run folder, $(2) sources
define file_list
	@mkdir -p $(1)
	@{ printf '%s\n' +define+FUNCTIONAL $(MODEL_FILES) $(2)/rtl/cpri_dfr_pkg.sv; \
	  ls $(2)/rtl/*.sv | grep -v '/cpri_dfr_pkg.sv$$'; \
	  printf '%s\n' $(addprefix $(2)/,$(BENCH_FILES)); } > $(1)/files.f
endef

# One run on one revision, named REVISION.TEST
# A run passes with BENCH PASS and no failed assertion.
$(RUNS):
	$(call file_list,$(BUILD)/$@,$(SOURCES_$(basename $@)))
	@echo "==== $(subst .,,$(suffix $@)) on $(basename $@)"
	@cd $(BUILD)/$@ && start=$$SECONDS && \
	if $(call SIM_RUN,files.f,cpri_dfr_tb,+test=$(subst .,,$(suffix $@)) +period_ns=8.138) > run.log 2>&1; \
	  grep -q '^BENCH PASS' run.log && ! grep -qi 'assertion' run.log; then result=PASS; else result=FAIL; fi; \
	tail -n 3 run.log; \
	printf '%s\t%s\t%s\t%d\n' $(basename $@) $(subst .,,$(suffix $@)) $$result $$((SECONDS - start)) >> $(BUILD)/results.tsv; \
	test $$result = PASS

# The late prefetch must fire the read gap check on some buffer
late.link_fast:
	$(call file_list,$(BUILD)/$@,$(SOURCES_late))
	@echo "==== link_fast on the copy with the prefetch one edge late"
	@cd $(BUILD)/$@ && start=$$SECONDS && \
	$(call SIM_RUN,files.f,cpri_dfr_tb,+test=link_fast +period_ns=8.138) > run.log 2>&1; \
	fired=$$(grep -c 'read_gap' run.log); echo "read gap check fired $$fired times"; \
	if [ "$$fired" -gt 0 ]; then result=PASS; else result=FAIL; fi; \
	printf '%s\t%s\t%s\t%d\n' late link_fast $$result $$((SECONDS - start)) >> $(BUILD)/results.tsv; \
	test $$result = PASS
