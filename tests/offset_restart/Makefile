# READ_OFFSET count restarted by a frame strobe

ROOT := $(abspath ../..)
PDK_ROOT ?= /opt/pdk
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include $(ROOT)/tools/tools.mk
include $(ROOT)/tests/block_models.mk
BLOCK_MODEL_FILES := $(MODEL_FILES)
include $(ROOT)/tests/lr_files.mk
LR_MODEL_FILES := $(MODEL_FILES)

BUILD ?= $(ROOT)/build/offset_restart
RESULTS ?= $(BUILD)/results.tsv

# Patched sources by revision, in REVISION/src. The top Makefile builds them
# under build/, which already holds the bench's offset_restart run. Any other
# folder of that layout is taken as it is.
PATCHED = $(ROOT)/build
SOURCES ?= $(PATCHED)
REVISIONS = eco4 eco4_final lr lr_final
MEND = $(ROOT)/eco/offset_restart.patch

# Runs are named KIND.REVISION
MENDED_RUNS = $(addprefix mended.,$(REVISIONS))
UNMENDED_RUNS = $(addprefix unmended.,$(REVISIONS))
UNCHANGED_REVISIONS = eco4 lr_final
UNCHANGED_RUNS = $(foreach revision,$(UNCHANGED_REVISIONS),strobe.$(revision) offset.$(revision))
BENCH_PATCH = $(ROOT)/eco/offset_restart_tb.patch

# Routed netlists by revision, for the gate runs
NETLIST_eco4 ?=
NETLIST_eco4_final ?=
NETLIST_lr ?=
NETLIST_lr_final ?=
GATE_RUNS = $(addprefix gate.,$(REVISIONS))

# Release 1.4 runs take the block's buffer model, and lr_files.mk gives the
# derivative's to the others
$(filter %.eco4 %.eco4_final,$(MENDED_RUNS) $(UNMENDED_RUNS) $(UNCHANGED_RUNS) $(GATE_RUNS)): MODEL_FILES = $(BLOCK_MODEL_FILES)

# Failure line that every unmended run must show
RESTART_FAILURE = smp_sof marks the dropped frame point

# Bench lines shown for each run
SHOWN = 'aligned:|counts READ_OFFSET|READ_OFFSET [0-9]+ written|smp_sof marks|strobe slip|STICKY reads 0000000[1-9]|^ERROR|^BENCH'

PLUSARGS = +test=offset_restart +period_ns=8.138

# Bench output, without the simulator's warnings, whose paths name the copy
BENCH_LINES = '^(\[bench|ERROR|FIGURE|BENCH)'

# Each run takes the simulator's four threads, so the runs go one at a time
.NOTPARALLEL:
.PHONY: offset-restart unchanged-runs netlist sources $(MENDED_RUNS) $(UNMENDED_RUNS) $(UNCHANGED_RUNS) $(GATE_RUNS)

# Run every revision with the mend, which must pass, and without it, which
# must fail on the dropped frame point
offset-restart: sources
	@rm -f $(BUILD)/results.tsv
	-@$(MAKE) --no-print-directory -k $(MENDED_RUNS) $(UNMENDED_RUNS) RESULTS=$(BUILD)/results.tsv
	@echo "==== offset restart runs"
	@$(call summary,$(BUILD)/results.tsv,$(words $(MENDED_RUNS) $(UNMENDED_RUNS)))

# Run the strobe and offset runs on a base and a final revision with the
# bench's offset_restart run and without it, which must both pass and print
# the same bench lines
unchanged-runs: sources
	@for revision in $(UNCHANGED_REVISIONS); do \
	  rm -rf $(BUILD)/before.$$revision; \
	  mkdir -p $(BUILD)/before.$$revision; \
	  cp -r $(BUILD)/mended.$$revision/src $(BUILD)/before.$$revision/src; \
	  echo "taking the offset_restart run out of the bench of $$revision"; \
	  patch -d $(BUILD)/before.$$revision/src -R -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    -i $(BENCH_PATCH) || { echo "the bench patch does not come out of $$revision"; exit 1; }; \
	done
	@rm -f $(BUILD)/unchanged.tsv
	-@$(MAKE) --no-print-directory -k $(UNCHANGED_RUNS) RESULTS=$(BUILD)/unchanged.tsv
	@echo "==== strobe and offset runs of the patched bench"
	@$(call summary,$(BUILD)/unchanged.tsv,$(words $(UNCHANGED_RUNS)))

# Run every revision's routed netlist with the mended bench, which must pass
netlist: sources
	@for revision in $(REVISIONS); do \
	  eval netlist=\$${NETLIST_$$revision}; \
	  test -s "$$netlist" || { echo "set NETLIST_$$revision to the routed netlist of $$revision"; exit 1; }; \
	done
	@rm -f $(BUILD)/gate.tsv
	-@$(MAKE) --no-print-directory -k $(GATE_RUNS) RESULTS=$(BUILD)/gate.tsv
	@echo "==== offset restart runs on the routed netlists"
	@$(call summary,$(BUILD)/gate.tsv,$(words $(GATE_RUNS)))

# Print a results file and demand that a count of runs passed:
# $(call summary,FILE,COUNT)
summary = touch $(1) && \
	awk -F '\t' '{ printf "%-9s %-11s %-5s %4d s  bench %-4s  %s\n", $$1, $$2, $$3, $$4, $$5, $$6 } \
	  $$3 == "PASS" { passed++ } \
	  END { printf "%d passed, %d failed\n", passed, $(2) - passed; if (passed != $(2)) exit 1 }' $(1)

# Copy each revision twice and take the mend out of one copy
sources:
ifeq ($(SOURCES),$(PATCHED))
	$(MAKE) --no-print-directory -C $(ROOT) eco4-rtl eco4-final-rtl lr-rtl lr-final-rtl
else
	@echo "sources taken from $(SOURCES)"
endif
	@for revision in $(REVISIONS); do \
	  grep -q 'run_offset_restart' $(SOURCES)/$$revision/src/tb/cpri_dfr_tb_pkg.sv || \
	    { echo "the bench in $(SOURCES)/$$revision/src has no offset_restart run"; exit 1; }; \
	  rm -rf $(BUILD)/mended.$$revision $(BUILD)/unmended.$$revision; \
	  mkdir -p $(BUILD)/mended.$$revision $(BUILD)/unmended.$$revision; \
	  cp -r $(SOURCES)/$$revision/src $(BUILD)/mended.$$revision/src; \
	  cp -r $(SOURCES)/$$revision/src $(BUILD)/unmended.$$revision/src; \
	  echo "taking the mend out of $$revision"; \
	  patch -d $(BUILD)/unmended.$$revision/src -R -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    -i $(MEND) || { echo "the mend does not come out of $$revision"; exit 1; }; \
	done

# A mended run passes with BENCH PASS and no failed assertion
$(MENDED_RUNS) $(GATE_RUNS):
	$(if $(filter gate.%,$@),$(call netlist_list,$(BUILD)/$@,$(BUILD)/mended.$(subst .,,$(suffix $@))/src,$(NETLIST_$(subst .,,$(suffix $@)))),$(call file_list,$(BUILD)/$@,$(BUILD)/$@/src))
	@echo "==== offset_restart on $(subst .,,$(suffix $@)) with the mend$(if $(filter gate.%,$@), (routed netlist))"
	@cd $(BUILD)/$@ && start=$$SECONDS; \
	$(call SIM_RUN,files.f,cpri_dfr_tb,$(PLUSARGS)) > run.log 2>&1; \
	grep -E $(SHOWN) run.log; \
	if grep -q '^BENCH PASS' run.log && ! grep -qi 'assertion' run.log; then bench=PASS; else bench=FAIL; fi; \
	points=$$(sed -n 's/.*smp_sof marks the frame point at local edge \([0-9]*\),.*/\1/p' run.log | paste -s -d ' '); \
	printf '%s\t%s\t%s\t%d\t%s\t%s\n' $(if $(filter gate.%,$@),gate,mended) $(subst .,,$(suffix $@)) $$bench \
	  $$((SECONDS - start)) $$bench "restart frame points $$points" >> $(RESULTS); \
	test $$bench = PASS

# An unmended run passes when the bench fails with the dropped frame point's line
$(UNMENDED_RUNS):
	$(call file_list,$(BUILD)/$@,$(BUILD)/$@/src)
	@echo "==== offset_restart on $(subst .,,$(suffix $@)) without the mend, expected to fail"
	@cd $(BUILD)/$@ && start=$$SECONDS; \
	$(call SIM_RUN,files.f,cpri_dfr_tb,$(PLUSARGS)) > run.log 2>&1; \
	grep -E $(SHOWN) run.log; \
	if grep -q '^BENCH PASS' run.log; then bench=PASS; else bench=FAIL; fi; \
	fired=$$(grep -c '^ERROR.*$(RESTART_FAILURE)' run.log); \
	echo "dropped frame point check fired $$fired times"; \
	if grep -q '^BENCH FAIL' run.log && [ "$$fired" -gt 0 ]; then result=PASS; else result=FAIL; fi; \
	edges=$$(sed -n 's/.*dropped frame point at local edge \([0-9]*\) of the strobe at \([0-9]*\), whose count the strobe at \([0-9]*\) restarted.*/S1 \2, S2 \3, P1 \1 taken/p' \
	  run.log | head -n 1); \
	printf '%s\t%s\t%s\t%d\t%s\t%s\n' unmended $(subst .,,$(suffix $@)) $$result $$((SECONDS - start)) $$bench \
	  "$$edges" >> $(RESULTS); \
	test $$result = PASS

# One of the bench's other runs, named TEST.REVISION, with the patched bench
# and without its patch
$(UNCHANGED_RUNS):
	$(call file_list,$(BUILD)/$@,$(BUILD)/mended.$(subst .,,$(suffix $@))/src)
	$(call file_list,$(BUILD)/$@/before,$(BUILD)/before.$(subst .,,$(suffix $@))/src)
	@echo "==== $(basename $@) on $(subst .,,$(suffix $@)), bench with and without the offset_restart run"
	@cd $(BUILD)/$@ && start=$$SECONDS; \
	$(call SIM_RUN,files.f,cpri_dfr_tb,+test=$(basename $@) +period_ns=8.138) > run.log 2>&1; \
	tail -n 2 run.log; \
	(cd before && $(call SIM_RUN,files.f,cpri_dfr_tb,+test=$(basename $@) +period_ns=8.138) > run.log 2>&1); \
	tail -n 2 before/run.log; \
	if grep -q '^BENCH PASS' run.log && ! grep -qi 'assertion' run.log; then bench=PASS; else bench=FAIL; fi; \
	lines=$$(grep -cE $(BENCH_LINES) run.log); \
	if cmp -s <(grep -E $(BENCH_LINES) run.log) <(grep -E $(BENCH_LINES) before/run.log); then \
	  same="$$lines bench lines, as before"; else same="bench lines differ from before"; fi; \
	echo "$$same"; \
	if [ $$bench = PASS ] && grep -q '^BENCH PASS' before/run.log && [[ "$$same" == *"as before" ]]; then \
	  result=PASS; else result=FAIL; fi; \
	printf '%s\t%s\t%s\t%d\t%s\t%s\n' $(basename $@) $(subst .,,$(suffix $@)) $$result $$((SECONDS - start)) $$bench \
	  "$$same" >> $(RESULTS); \
	test $$result = PASS

# File list of a routed netlist with the bench of a copy: $(1) run folder,
# $(2) sources, $(3) netlist
define netlist_list
	@mkdir -p $(1)
	@printf '%s\n' +define+FUNCTIONAL $(MODEL_FILES) $(2)/rtl/cpri_dfr_pkg.sv $(3) \
	  $(addprefix $(2)/,$(BENCH_FILES)) > $(1)/files.f
endef
