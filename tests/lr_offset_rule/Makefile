# READ_OFFSET rule of the long-reach derivative

ROOT := $(abspath ../..)
PDK_ROOT ?= /opt/pdk
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include $(ROOT)/tools/tools.mk
include $(ROOT)/tests/lr_files.mk

BUILD ?= $(ROOT)/build/lr_offset_rule
SOURCES_lr = $(BUILD)/lr/src
SOURCES_lr_final = $(BUILD)/lr_final/src
SOURCES_bad = $(SOURCES_lr)

# Each case gives the write of the reference carrier's first sample after its strobe in local
# cycles (negative when the write comes first), the trial READ_OFFSET, the fill asked for and
# FRAME_CYCLES
CASE_start = 40 136 512 8192
CASE_end = 200 4200 16 8192
CASE_before = 40 0 512 8192
CASE_before_low = 1000 0 16 8192
CASE_before_full = 3000 0 1008 8192
CASE_first = -4000 0 1008 8192
CASE_far = 61000 63000 16 65536
CASE_top = 65400 65480 16 69632
CASES = start end before before_low before_full first far top

# Bad inputs, each of which puts smp_sof one turn off the radio frame's first sample
CASE_uncorrected = 3000 0 1008 8192 +no_turn_correction
CASE_trial_late = 40 6136 512 8192
BAD = uncorrected trial_late

RUNS = $(addprefix lr.,$(CASES)) $(addprefix lr_final.,$(CASES))
BAD_RUNS = $(addprefix bad.,$(BAD))

# Bench lines shown for each run
SHOWN = 'radio frames start|trial READ_OFFSET|trial in the turn|computed READ_OFFSET|reference fill [0-9]+ with|marks sample|^ERROR|^BENCH'

# Each run takes the simulator's four threads, so the runs go one at a time
.NOTPARALLEL:
.PHONY: lr-offset-rule sources $(RUNS) $(BAD_RUNS)

# Run every case on both revisions, then the bad inputs, which must fail the smp_sof check
lr-offset-rule: sources
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/results.tsv
	-@$(MAKE) --no-print-directory -k $(RUNS) $(BAD_RUNS)
	@echo "==== READ_OFFSET rule runs"
	@touch $(BUILD)/results.tsv
	@awk -F '\t' '{ printf "%-10s %-12s %-5s %4d s  READ_OFFSET %s\n", $$1, $$2, $$3, $$4, $$5 } $$3 == "PASS" { passed++ } \
	  END { printf "%d passed, %d failed\n", passed, $(words $(RUNS) $(BAD_RUNS)) - passed; \
	    if (passed != $(words $(RUNS) $(BAD_RUNS))) exit 1 }' \
	  $(BUILD)/results.tsv

# Copy both revisions' patched sources and add the offset rule run to their benches
sources:
	$(MAKE) --no-print-directory -C $(ROOT) lr-rtl lr-final-rtl
	rm -rf $(SOURCES_lr) $(SOURCES_lr_final)
	mkdir -p $(dir $(SOURCES_lr)) $(dir $(SOURCES_lr_final))
	cp -r $(ROOT)/build/lr/src $(SOURCES_lr)
	cp -r $(ROOT)/build/lr_final/src $(SOURCES_lr_final)
	patch -d $(SOURCES_lr) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/offset_rule.patch
	patch -d $(SOURCES_lr_final) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/offset_rule.patch

# Plusargs of a case
case_args = +test=offset_rule +period_ns=8.138 +write_delay=$(word 1,$(CASE_$(1))) +trial=$(word 2,$(CASE_$(1))) \
	+fill=$(word 3,$(CASE_$(1))) +frame_cycles=$(word 4,$(CASE_$(1))) $(wordlist 5,9,$(CASE_$(1)))

# One case on one revision, named REVISION.CASE
# A run passes with BENCH PASS and no failed assertion.
$(RUNS):
	$(call file_list,$(BUILD)/$@,$(SOURCES_$(basename $@)))
	@echo "==== $(subst .,,$(suffix $@)) on $(basename $@): $(CASE_$(subst .,,$(suffix $@)))"
	@cd $(BUILD)/$@ && start=$$SECONDS && \
	if $(call SIM_RUN,files.f,cpri_dfr_tb,$(call case_args,$(subst .,,$(suffix $@)))) > run.log 2>&1; \
	  grep -q '^BENCH PASS' run.log && ! grep -qi 'assertion' run.log; then result=PASS; else result=FAIL; fi; \
	grep -E $(SHOWN) run.log; \
	offset=$$(sed -n 's/.*computed READ_OFFSET \([0-9-]*\) for.*/\1/p' run.log); \
	printf '%s\t%s\t%s\t%d\t%s\n' $(basename $@) $(subst .,,$(suffix $@)) $$result $$((SECONDS - start)) "$$offset" \
	  >> $(BUILD)/results.tsv; \
	test $$result = PASS

# A bad input on the base revision must fail the check of the sample that smp_sof marks
$(BAD_RUNS):
	$(call file_list,$(BUILD)/$@,$(SOURCES_bad))
	@echo "==== bad input $(subst .,,$(suffix $@)) on lr: $(CASE_$(subst .,,$(suffix $@)))"
	@cd $(BUILD)/$@ && start=$$SECONDS && \
	$(call SIM_RUN,files.f,cpri_dfr_tb,$(call case_args,$(subst .,,$(suffix $@)))) > run.log 2>&1; \
	grep -E $(SHOWN) run.log; \
	fired=$$(grep -c '^ERROR.*smp_sof after local edge [0-9]* marks sample' run.log); \
	echo "smp_sof sample check fired $$fired times"; \
	if grep -q '^BENCH FAIL' run.log && [ "$$fired" -gt 0 ]; then result=PASS; else result=FAIL; fi; \
	offset=$$(sed -n 's/.*computed READ_OFFSET \([0-9-]*\) for.*/\1/p' run.log); \
	printf '%s\t%s\t%s\t%d\t%s\n' bad $(subst .,,$(suffix $@)) $$result $$((SECONDS - start)) "$$offset" \
	  >> $(BUILD)/results.tsv; \
	test $$result = PASS
