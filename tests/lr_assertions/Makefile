# Assertion runs of the long-reach derivative

ROOT := $(abspath ../..)
PDK_ROOT ?= /opt/pdk
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include $(ROOT)/tools/tools.mk
include $(ROOT)/tests/lr_files.mk

BUILD ?= $(ROOT)/build/lr_assertions
SOURCES_lr = $(ROOT)/build/lr/src
SOURCES_lr_final = $(ROOT)/build/lr_final/src
SOURCES_late = $(BUILD)/late_prefetch/src

TESTS = workload link_fast link_slow loss_of_frame link_reset local_reset reach registers map_swap strobe offset
RUNS = $(addprefix lr.,$(TESTS)) $(addprefix lr_final.,$(TESTS) gain)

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
