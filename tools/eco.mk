# REVISION B
# laypnr runs eco/revb.tcl on a copy of revision A's final database.
include eco/config.mk

REVB_RESULTS := $(abspath $(REVB_DIR))
REVB_ENV = RESULTS_DIR=$(REVB_RESULTS) REPORTS_DIR=$(REVB_RESULTS)/reports LOG_DIR=$(REVB_RESULTS)/logs \
           LOAD_STAGE=0_reva SDC_FILE=$(REVB_SDC_FILE)

.PHONY: revb revb-gds equiv-revb layout-image-revb

revb: $(REVB_DIR)/final.odb $(REVB_DIR)/final.gds $(REVB_DIR)/reports/final.png
revb-gds: $(REVB_DIR)/final.gds

$(REVB_DIR)/final.odb $(REVB_DIR)/final.def $(REVB_DIR)/final.v &: $(REVB_START) eco/revb.tcl eco/config.mk $(REVB_PIN_ORDER) \
                                $(REVB_SDC_FILE) constraints/$(DESIGN_NAME)_revb_func.sdc constraints/$(DESIGN_NAME)_func.sdc \
                                flow/$(DESIGN_NAME)/config.mk flow/setup.tcl flow/report.tcl
	mkdir -p $(REVB_RESULTS)/reports $(REVB_RESULTS)/logs
	cp $(REVB_START) $(REVB_RESULTS)/0_reva.odb
	$(REVB_ENV) $(PNR_CORNERS_RUN) -log $(REVB_RESULTS)/logs/revb.log eco/revb.tcl

$(REVB_DIR)/final.gds: $(REVB_DIR)/final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $< --tech-lef $(TECH_LEF) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(CELL_GDS) $(SRAM_GDS) --layer-map $(LAYER_MAP) --output $@ > $(REVB_RESULTS)/logs/gds.log 2>&1

equiv-revb: $(REVB_DIR)/final.v
	$(MAKE) equiv EQUIV_NETLIST=$(REVB_DIR)/final.v EQUIV_DIR=$(REVB_DIR)/equiv

# PICTURE
# doc/layout_revb.png is the same picture, kept with the integration notes.
$(REVB_DIR)/reports/final.png: $(REVB_DIR)/final.def scripts/layout_image.py
	$(LAYOUT_IMAGE) --def $< --output $@ > $(REVB_RESULTS)/logs/final_image.log 2>&1

layout-image: layout-image-revb
layout-image-revb: doc/layout_revb.png

doc/layout_revb.png: $(REVB_DIR)/final.def scripts/layout_image.py
	$(LAYOUT_IMAGE) --def $< --output $@
