# Place and route with laypnr, which takes OpenROAD's Tcl. The scripts live in
# flow/ and the block's settings in flow/$(LEVEL)/config.mk.

PNR           ?= laypnr
OPENROAD      ?= openroad
PYTHON        ?= python3
PYTHON_EXE    ?= python3
PNR_THREADS   ?= 8
DESIGN_NAME   ?= lgc
LEVEL         ?= $(DESIGN_NAME)

include flow/$(LEVEL)/config.mk
# A level's settings file and every settings file that it includes
LEVEL_CONFIG := $(filter flow/%.mk $(CURDIR)/flow/%.mk,$(MAKEFILE_LIST))
export NUM_CORES ?= $(PNR_THREADS)

PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS)
# Stages from the clock tree on time the slow and the fast corner together.
PNR_CORNERS_RUN = CORNERS="$(TIMING_CORNERS)" $(PNR_RUN)
$(shell mkdir -p $(REPORTS_DIR) $(LOG_DIR))

.PHONY: floorplan global-place place check-floorplan early-def place-image cts route final gds final-image

floorplan: $(RESULTS_DIR)/1_floorplan.odb
global-place: $(RESULTS_DIR)/2_place_global.odb
place: $(RESULTS_DIR)/3_place.odb $(REPORTS_DIR)/place.png
early-def: $(RESULTS_DIR)/3_place.def
place-image: $(REPORTS_DIR)/place.png

$(RESULTS_DIR)/1_floorplan.odb: $(NETLIST) $(SDC_FILE) $(LEVEL_CONFIG) flow/setup.tcl flow/scan.tcl flow/pdn.tcl \
                                flow/$(LEVEL)/floorplan.tcl flow/outline.tcl flow/placement_plan.tcl flow/tracks.tcl $(PIN_ORDER)
	$(PNR_RUN) -log $(LOG_DIR)/1_floorplan.log flow/$(LEVEL)/floorplan.tcl

$(RESULTS_DIR)/2_place_global.odb: $(RESULTS_DIR)/1_floorplan.odb $(LEVEL_CONFIG) flow/global_place.tcl flow/scan.tcl flow/spares.tcl
	LOAD_STAGE=1_floorplan $(PNR_RUN) -log $(LOG_DIR)/2_place_global.log flow/global_place.tcl

$(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/3_place.v &: $(RESULTS_DIR)/2_place_global.odb $(LEVEL_CONFIG) flow/place.tcl flow/report.tcl flow/spares.tcl
	LOAD_STAGE=2_place_global $(PNR_RUN) -log $(LOG_DIR)/3_place.log flow/place.tcl

$(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/4_cts.def $(RESULTS_DIR)/4_cts.v &: $(RESULTS_DIR)/3_place.odb $(SDC_FILE) $(FUNC_SDC) \
                                $(LEVEL_CONFIG) flow/cts.tcl $(CLOCK_TCL) flow/report.tcl
	LOAD_STAGE=3_place $(PNR_CORNERS_RUN) -log $(LOG_DIR)/4_cts.log flow/cts.tcl

$(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.def $(RESULTS_DIR)/5_route.v &: $(RESULTS_DIR)/4_cts.odb $(LEVEL_CONFIG) \
                                flow/route.tcl flow/grt_setup.tcl flow/report.tcl
	LOAD_STAGE=4_cts $(PNR_CORNERS_RUN) -log $(LOG_DIR)/5_route.log flow/route.tcl

$(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v &: $(RESULTS_DIR)/5_route.odb $(LEVEL_CONFIG) \
                                flow/final.tcl flow/report.tcl
	LOAD_STAGE=5_route $(PNR_CORNERS_RUN) -log $(LOG_DIR)/6_final.log flow/final.tcl

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $< --tech-lef $(TECH_LEF) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(CELL_GDS) $(SRAM_GDS) --layer-map $(LAYER_MAP) --output $@ > $(LOG_DIR)/gds.log 2>&1

cts: $(RESULTS_DIR)/4_cts.odb
route: $(RESULTS_DIR)/5_route.odb
final: $(RESULTS_DIR)/final.odb
gds: $(RESULTS_DIR)/final.gds $(REPORTS_DIR)/final.png
final-image: $(REPORTS_DIR)/final.png

# OpenROAD leaves cells out of a picture at this scale, so the final one is drawn from the
# DEF's placements and the LEF sizes. LAYOUT_PICTURE is the same picture, kept with the documents.
LAYOUT_IMAGE = QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_image.py --lef $(SC_LEF) $(ADDITIONAL_LEFS)

$(REPORTS_DIR)/final.png: $(RESULTS_DIR)/final.def scripts/layout_image.py
	$(LAYOUT_IMAGE) --def $< --output $@ > $(LOG_DIR)/final_image.log 2>&1

LAYOUT_PICTURE ?= doc/layout.png

.PHONY: layout-image
layout-image: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(RESULTS_DIR)/final.def scripts/layout_image.py
	$(LAYOUT_IMAGE) $(LAYOUT_IMAGE_ARGS) --def $< --output $@

# OpenROAD cannot read this tool's databases, so the picture is drawn from the DEF.
$(REPORTS_DIR)/place.png: $(RESULTS_DIR)/3_place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD) -exit -no_splash -no_init flow/image.tcl \
	  > $(LOG_DIR)/place_image.log 2>&1

check-floorplan: $(RESULTS_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --floorplan-def $(RESULTS_DIR)/1_floorplan.def \
	  --placed-def $(RESULTS_DIR)/3_place.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --pin-order $(PIN_ORDER) --settings flow/$(LEVEL)/config.mk --flow-dir flow $(if $(PIN_POSITIONS),--pin-positions $(PIN_POSITIONS))

# TRIAL GLOBAL ROUTE
# make trial-route TRIAL_STAGE=3_place routes that stage globally with the routing stage's
# settings and draws the congestion map from its guides; the databases stay as they are.
TRIAL_STAGE ?= 4_cts
.PHONY: trial-route
trial-route: $(RESULTS_DIR)/$(TRIAL_STAGE).odb
	LOAD_STAGE=$(TRIAL_STAGE) $(if $(filter 3_place,$(TRIAL_STAGE)),$(PNR_RUN),$(PNR_CORNERS_RUN)) \
	  -log $(LOG_DIR)/trial_$(TRIAL_STAGE).log flow/trial_route.tcl
	set -o pipefail; QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/congestion_map.py --def $(RESULTS_DIR)/$(TRIAL_STAGE).def \
	  --guides $(REPORTS_DIR)/trial_$(TRIAL_STAGE).guide --tech-lef $(TECH_LEF) --lef $(ADDITIONAL_LEFS) \
	  --settings flow/$(LEVEL)/config.mk --output $(REPORTS_DIR)/trial_$(TRIAL_STAGE)_congestion.png \
	  | tee $(REPORTS_DIR)/trial_$(TRIAL_STAGE)_congestion.txt
