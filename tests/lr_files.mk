# Simulation files of the long-reach derivative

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

# File list of one copy: $(1) run folder, $(2) sources
define file_list
	@mkdir -p $(1)
	@{ printf '%s\n' +define+FUNCTIONAL $(MODEL_FILES) $(2)/rtl/cpri_dfr_pkg.sv; \
	  ls $(2)/rtl/*.sv | grep -v '/cpri_dfr_pkg.sv$$'; \
	  printf '%s\n' $(addprefix $(2)/,$(BENCH_FILES)); } > $(1)/files.f
endef
