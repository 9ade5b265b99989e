# Zero fill at word 31 on the ECO 4 base, as a mutant of the sign-off check

ROOT := $(abspath ../..)
PDK_ROOT ?= /opt/pdk
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include $(ROOT)/tools/tools.mk
include $(ROOT)/tests/block_models.mk

BUILD ?= $(ROOT)/build/eco4_fill_survivor
ECO4_BUILD ?= $(ROOT)/build/eco4
SOURCES_fill = $(BUILD)/fill/src
SOURCES_late = $(BUILD)/late/src

BENCH_FILES = model/cpri_dfr_model_pkg.sv tb/cpri_dfr_if.sv tb/cpri_dfr_tb_pkg.sv tb/cpri_dfr_tb.sv

# The mutant fills at words 23 to 31; the late copy also starts the fill at
# word 24, so that index 0 keeps the buffer's last turn and the extra write
# at word 31 must show
FILL_MUTANT = s/position_word <= 5'd30/1'b1/
LATE_START = s/position_word >= 5'd23/position_word >= 5'd24/

TESTS = workload link_fast link_slow loss_of_frame link_reset local_reset ref_disable registers map_swap strobe \
	offset coef_lost
RUNS = $(addprefix fill.,$(TESTS))

# Each run takes the simulator's four threads, so the runs go one at a time
.NOTPARALLEL:
.PHONY: fill-survivor sources late.link_reset $(RUNS)

# Run every bench run on the mutant, then the late copy, which must fail, and
# demand that the runs made some write at word 31
fill-survivor: sources
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/results.tsv
	-@$(MAKE) --no-print-directory -k $(RUNS) late.link_reset
	@echo "==== zero fill at word 31"
	@touch $(BUILD)/results.tsv
	@awk -F '\t' '{ printf "%-6s %-14s %-5s %4d s %6d writes at word 31\n", $$1, $$2, $$3, $$4, $$5 } \
	  $$3 == "PASS" { passed++ } $$1 == "fill" { writes += $$5 } \
	  END { printf "%d writes at word 31 in the mutant'"'"'s runs\n", writes; \
	        if (passed != $(words $(RUNS)) + 1 || writes == 0) { printf "%d of %d runs passed\n", passed, $(words $(RUNS)) + 1; exit 1 } }' \
	  $(BUILD)/results.tsv

# Copy the patched base twice and apply the mutant, and the late start to one
sources:
	$(MAKE) --no-print-directory -C $(ROOT) eco4-rtl
	rm -rf $(BUILD)/fill $(BUILD)/late
	mkdir -p $(BUILD)/fill $(BUILD)/late
	cp -r $(ECO4_BUILD)/src $(SOURCES_fill)
	sed -i "$(FILL_MUTANT)" $(SOURCES_fill)/rtl/wr_dist.sv
	grep -q "position_word >= 5'd23 && 1'b1" $(SOURCES_fill)/rtl/wr_dist.sv
	cp -r $(SOURCES_fill) $(SOURCES_late)
	sed -i "$(LATE_START)" $(SOURCES_late)/rtl/wr_dist.sv
	grep -q "position_word >= 5'd24 && 1'b1" $(SOURCES_late)/rtl/wr_dist.sv

# File list of one copy: $(1) run folder, $(2) sources
define file_list
	@mkdir -p $(1)
	@{ printf '%s\n' +define+FUNCTIONAL $(MODEL_FILES) $(2)/rtl/cpri_dfr_pkg.sv; \
	  ls $(2)/rtl/*.sv | grep -v '/cpri_dfr_pkg.sv$$'; \
	  printf '%s\n' $(addprefix $(2)/,$(BENCH_FILES)) $(CURDIR)/fill_check.sv; } > $(1)/files.f
endef

# One run: the bench must pass and no write at word 31 may change a word
$(RUNS):
	$(call file_list,$(BUILD)/$@,$(SOURCES_fill))
	@echo "==== $(subst .,,$(suffix $@)) on the mutant"
	@cd $(BUILD)/$@ && start=$$SECONDS && \
	if $(call SIM_RUN,files.f,fill_check,+test=$(subst .,,$(suffix $@)) +period_ns=8.138) > run.log 2>&1; \
	  grep -q '^BENCH PASS' run.log && grep -q '^FILL CHECK PASS' run.log; then result=PASS; else result=FAIL; fi; \
	grep '^fill check' run.log | tail -n 3; \
	writes=$$(sed -n 's/^fill check: \([0-9]*\) writes at word 31.*/\1/p' run.log); \
	printf 'fill\t%s\t%s\t%d\t%d\n' $(subst .,,$(suffix $@)) $$result $$((SECONDS - start)) $${writes:-0} >> $(BUILD)/results.tsv; \
	test $$result = PASS

# The late copy must make the check fail
late.link_reset:
	$(call file_list,$(BUILD)/$@,$(SOURCES_late))
	@echo "==== link_reset on the copy with the fill from word 24"
	@cd $(BUILD)/$@ && start=$$SECONDS && \
	$(call SIM_RUN,files.f,fill_check,+test=link_reset +period_ns=8.138) > run.log 2>&1; \
	grep '^fill check' run.log | head -n 4; \
	if grep -q '^FILL CHECK FAIL' run.log; then result=PASS; else result=FAIL; fi; \
	printf 'late\tlink_reset\t%s\t%d\t0\n' $$result $$((SECONDS - start)) >> $(BUILD)/results.tsv; \
	test $$result = PASS
