# Layout pictures of both revisions

PICTURES_DIR ?= $(ROOT)/runs/pictures
PICTURES_SCRATCH = $(ROOT)/build/pictures
BASE_LAYOUT ?= $(FLOW_BUILD)
FINAL_LAYOUT ?= $(abspath $(FINAL_FLOW_BUILD))

# OpenROAD draws each picture from the routed DEF into a PPM, which is then
# cut down to 256 colours, so that the committed PNG stays small.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	openroad -gui -no_splash -threads 4 -exit

# Draw one picture from script, layout folder, title and name
define draw_picture
	@echo "drawing $(PICTURES_DIR)/$(4).png"
	@rm -f $(PICTURES_SCRATCH)/$(4).ppm
	@DEF=$(2)/6_final.def IMAGE=$(PICTURES_SCRATCH)/$(4).ppm TITLE="$(3)" $(PICTURE_RUN) $(1) \
	  > $(PICTURES_SCRATCH)/$(4).log 2>&1 || { tail -n 20 $(PICTURES_SCRATCH)/$(4).log; exit 1; }
	@python3 $(ROOT)/scripts/png_palette.py $(PICTURES_SCRATCH)/$(4).ppm $(PICTURES_DIR)/$(4).png
	@rm -f $(PICTURES_SCRATCH)/$(4).ppm
endef

.PHONY: pictures

# Routed layout and placement density of each revision
pictures:
	@for def in $(BASE_LAYOUT)/6_final.def $(FINAL_LAYOUT)/6_final.def; do \
	  test -f $$def || { echo "no routed layout $$def, run make final and make final-layout first"; exit 1; }; \
	done
	@mkdir -p $(PICTURES_DIR) $(PICTURES_SCRATCH)
	$(call draw_picture,flow/image.tcl,$(BASE_LAYOUT),$(DESIGN_NAME) base,$(DESIGN_NAME)_base_routed)
	$(call draw_picture,flow/density_image.tcl,$(BASE_LAYOUT),$(DESIGN_NAME) base,$(DESIGN_NAME)_base_density)
	$(call draw_picture,flow/image.tcl,$(FINAL_LAYOUT),$(DESIGN_NAME) final revision,$(DESIGN_NAME)_final_routed)
	$(call draw_picture,flow/density_image.tcl,$(FINAL_LAYOUT),$(DESIGN_NAME) final revision,$(DESIGN_NAME)_final_density)

.PHONY: eco1-pictures eco1-picture eco1-final-picture

# Routed layout of each ECO 1 revision with the added cells marked
eco1-pictures: eco1-picture eco1-final-picture

eco1-picture: export ADDED = $(ECO1_RESULTS)/eco_added.txt
eco1-picture:
	@mkdir -p $(PICTURES_DIR) $(PICTURES_SCRATCH)
	$(call draw_picture,eco/eco1/image.tcl,$(ECO1_FLOW),$(DESIGN_NAME) base after ECO 1,$(DESIGN_NAME)_eco1_routed)

eco1-final-picture: export ADDED = $(ECO1_FINAL_RESULTS)/eco_added.txt
eco1-final-picture:
	@mkdir -p $(PICTURES_DIR) $(PICTURES_SCRATCH)
	$(call draw_picture,eco/eco1/image.tcl,$(ECO1_FINAL_FLOW),$(DESIGN_NAME) final revision after ECO 1,$(DESIGN_NAME)_final_eco1_routed)

.PHONY: eco2-pictures eco2-picture eco2-final-picture

# Routed layout of each ECO 2 revision with the spare islands marked
eco2-pictures: eco2-picture eco2-final-picture

eco2-picture: export SPARES = $(ECO2_RESULTS)/eco_spares.tsv
eco2-picture:
	@mkdir -p $(PICTURES_DIR) $(PICTURES_SCRATCH)
	$(call draw_picture,eco/eco2/image.tcl,$(ECO2_FLOW),$(DESIGN_NAME) base after ECO 2,$(DESIGN_NAME)_eco2_routed)

eco2-final-picture: export SPARES = $(ECO2_FINAL_RESULTS)/eco_spares.tsv
eco2-final-picture:
	@mkdir -p $(PICTURES_DIR) $(PICTURES_SCRATCH)
	$(call draw_picture,eco/eco2/image.tcl,$(ECO2_FINAL_FLOW),$(DESIGN_NAME) final revision after ECO 2,$(DESIGN_NAME)_final_eco2_routed)

.PHONY: eco4-pictures eco4-picture eco4-final-picture

# Routed layout of each ECO 4 revision with the spare cells taken marked
eco4-pictures: eco4-picture eco4-final-picture

eco4-picture: export FIX_MAP = $(ECO4_FLOW)/fix_map.tsv
eco4-picture:
	@mkdir -p $(PICTURES_DIR) $(PICTURES_SCRATCH)
	$(call draw_picture,eco/eco4/image.tcl,$(ECO4_FLOW),$(DESIGN_NAME) base after ECO 4,$(DESIGN_NAME)_eco4_routed)

eco4-final-picture: export FIX_MAP = $(ECO4_FINAL_FLOW)/fix_map.tsv
eco4-final-picture:
	@mkdir -p $(PICTURES_DIR) $(PICTURES_SCRATCH)
	$(call draw_picture,eco/eco4/image.tcl,$(ECO4_FINAL_FLOW),$(DESIGN_NAME) final revision after ECO 4,$(DESIGN_NAME)_final_eco4_routed)
