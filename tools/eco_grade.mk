# LEVEL LGC_148_ECO1
# laypnr patches a copy of the grade's final database with spare gates
# (eco/lgc_148_eco1.tcl), routes only the changed nets in a session of its own
# (eco/lgc_148_eco1_route.tcl), and the routed nets are spliced into the patched DEF.
# The rules run under the grade's settings; from another level, make starts itself for it.
ifeq ($(LEVEL),$(GRADE))
include eco/lgc_148_eco1.mk

ECO1_RESULTS := $(abspath $(ECO1_DIR))
ECO1_ENV = RESULTS_DIR=$(ECO1_RESULTS) REPORTS_DIR=$(ECO1_RESULTS)/reports LOG_DIR=$(ECO1_RESULTS)/logs \
           ECO1_ROUTE_HOOK=$(CURDIR)/tools/eco1_route_hook.tcl ECO1_FINAL_HOOK=$(CURDIR)/tools/eco1_final_hook.tcl

.PHONY: eco1 eco1-timing eco1-compare-gds eco1-compare-gds-bad

eco1: $(ECO1_DIR)/final.odb $(ECO1_DIR)/final.v $(ECO1_DIR)/final.gds eco1-timing

$(ECO1_DIR)/0_grade.odb: $(ECO1_START)
	mkdir -p $(ECO1_RESULTS)/reports $(ECO1_RESULTS)/logs
	cp $< $@

# A spare whose pins the held wires shut in is blocked by the routing step, and the patch is
# made again with other spares, at most ECO1_ATTEMPTS times.
$(ECO1_DIR)/1_patched.def $(ECO1_DIR)/eco_nets.txt $(ECO1_DIR)/2_routed_nets.def &: $(ECO1_DIR)/0_grade.odb \
                                eco/lgc_148_eco1.tcl eco/lgc_148_eco1_route.tcl eco/lgc_148_eco1.mk tools/eco1_route_hook.tcl \
                                $(LEVEL_CONFIG) flow/setup.tcl $(SDC_FILE) $(FUNC_SDC)
	rm -f $(ECO1_DIR)/blocked_spares.txt
	for attempt in $$(seq $(ECO1_ATTEMPTS)); do \
	  $(ECO1_ENV) LOAD_STAGE=0_grade $(PNR_CORNERS_RUN) -log $(ECO1_RESULTS)/logs/1_patch.log eco/lgc_148_eco1.tcl || exit 1; \
	  $(ECO1_ENV) $(PNR_RUN) -log $(ECO1_RESULTS)/logs/2_route.log eco/lgc_148_eco1_route.tcl && exit 0; \
	  grep -q "ECO-0023" $(ECO1_RESULTS)/logs/2_route.log || exit 1; \
	done; exit 1

$(ECO1_DIR)/final.def: $(ECO1_DIR)/1_patched.def $(ECO1_DIR)/2_routed_nets.def $(ECO1_DIR)/eco_nets.txt scripts/splice_nets.py
	$(PYTHON_EXE) scripts/splice_nets.py --base $(ECO1_DIR)/1_patched.def --routed $(ECO1_DIR)/2_routed_nets.def \
	  --nets $(ECO1_DIR)/eco_nets.txt --output $@

$(ECO1_DIR)/final.odb $(ECO1_DIR)/final.v &: $(ECO1_DIR)/final.def eco/lgc_148_eco1_final.tcl tools/eco1_final_hook.tcl
	$(ECO1_ENV) $(PNR_RUN) -log $(ECO1_RESULTS)/logs/3_final.log eco/lgc_148_eco1_final.tcl

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $< --tech-lef $(TECH_LEF) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(CELL_GDS) $(SRAM_GDS) --layer-map $(LAYER_MAP) --output $@ > $(ECO1_RESULTS)/logs/gds.log 2>&1

# TIMING
# The grade's start database and the ECO's final one, extracted and timed alike.
eco1-timing: $(ECO1_DIR)/reports/0_grade_ports.rpt $(ECO1_DIR)/reports/final_ports.rpt
	cat $^ | grep -E '^(slow|fast) '

$(ECO1_DIR)/reports/%_ports.rpt: $(ECO1_DIR)/%.odb eco/lgc_148_eco1_timing.tcl flow/setup.tcl flow/report.tcl $(SDC_FILE) $(FUNC_SDC)
	$(ECO1_ENV) LOAD_STAGE=$* $(PNR_CORNERS_RUN) -log $(ECO1_RESULTS)/logs/timing_$*.log eco/lgc_148_eco1_timing.tcl

# GDS COMPARISON
# Lists the masks that differ between the grade's GDS and the ECO's, and fails on any outside
# ECO1_MASKS. The bad case moves one Activ shape in a copy of the ECO's GDS: the comparison
# must reject it, and this target fails if it does not.
ECO1_COMPARE = $(PYTHON_EXE) scripts/compare_gds.py --layer-table $(LAYER_TABLE) --allow "$(ECO1_MASKS)"

eco1-compare-gds: $(ECO1_START_GDS) $(ECO1_DIR)/final.gds scripts/compare_gds.py
	set -o pipefail; $(ECO1_COMPARE) $(ECO1_START_GDS) $(ECO1_DIR)/final.gds | tee $(ECO1_DIR)/reports/compare_gds.rpt

$(ECO1_DIR)/moved_activ.gds: $(ECO1_DIR)/final.gds scripts/move_gds_shape.py
	$(PYTHON_EXE) scripts/move_gds_shape.py --layer 1/0 --offset 0.1 0 $< $@

eco1-compare-gds-bad: $(ECO1_START_GDS) $(ECO1_DIR)/moved_activ.gds scripts/compare_gds.py
	set -o pipefail; if $(ECO1_COMPARE) $(ECO1_START_GDS) $(ECO1_DIR)/moved_activ.gds | tee $(ECO1_DIR)/reports/compare_gds_bad.rpt; then \
	  echo "the comparison passed a GDS with a moved Activ shape"; exit 1; \
	else \
	  echo "the comparison rejected the GDS with a moved Activ shape, as it must"; \
	fi

else
.PHONY: eco1 eco1-timing eco1-compare-gds eco1-compare-gds-bad
eco1 eco1-timing eco1-compare-gds eco1-compare-gds-bad:
	$(MAKE) --no-print-directory grade-$@
endif
