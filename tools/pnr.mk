# Place and route with laypnr, which takes OpenROAD's Tcl. The scripts live in
# flow/ and the block's settings in flow/$(DESIGN_NAME)/config.mk.

PNR           ?= laypnr
OPENROAD      ?= openroad
PYTHON        ?= python3
PNR_THREADS   ?= 8
DESIGN_NAME   ?= lgc

include flow/$(DESIGN_NAME)/config.mk
export NUM_CORES ?= $(PNR_THREADS)

PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS)
$(shell mkdir -p $(REPORTS_DIR) $(LOG_DIR))

.PHONY: floorplan global-place place check-floorplan early-def place-image

floorplan: $(RESULTS_DIR)/1_floorplan.odb
global-place: $(RESULTS_DIR)/2_place_global.odb
place: $(RESULTS_DIR)/3_place.odb $(REPORTS_DIR)/place.png
early-def: $(RESULTS_DIR)/3_place.def
place-image: $(REPORTS_DIR)/place.png

$(RESULTS_DIR)/1_floorplan.odb: $(NETLIST) $(SDC_FILE) flow/$(DESIGN_NAME)/config.mk flow/setup.tcl flow/scan.tcl flow/pdn.tcl \
                                flow/$(DESIGN_NAME)/floorplan.tcl $(PIN_ORDER)
	$(PNR_RUN) -log $(LOG_DIR)/1_floorplan.log flow/$(DESIGN_NAME)/floorplan.tcl

$(RESULTS_DIR)/2_place_global.odb: $(RESULTS_DIR)/1_floorplan.odb flow/$(DESIGN_NAME)/config.mk flow/global_place.tcl flow/scan.tcl
	LOAD_STAGE=1_floorplan $(PNR_RUN) -log $(LOG_DIR)/2_place_global.log flow/global_place.tcl

$(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/3_place.v &: $(RESULTS_DIR)/2_place_global.odb flow/$(DESIGN_NAME)/config.mk flow/place.tcl
	LOAD_STAGE=2_place_global $(PNR_RUN) -log $(LOG_DIR)/3_place.log flow/place.tcl

# OpenROAD cannot read this tool's databases, so the picture is drawn from the DEF.
$(REPORTS_DIR)/place.png: $(RESULTS_DIR)/3_place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD) -exit -no_splash -no_init flow/image.tcl \
	  > $(LOG_DIR)/place_image.log 2>&1

check-floorplan: $(RESULTS_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --floorplan-def $(RESULTS_DIR)/1_floorplan.def \
	  --placed-def $(RESULTS_DIR)/3_place.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --pin-order $(PIN_ORDER) --settings flow/$(DESIGN_NAME)/config.mk --flow-dir flow
