# SYNTHESIS
# The netlist goes beside the layout stages, so a run in another RESULTS_DIR keeps its own.
SYNTH_DIR := $(abspath $(or $(RESULTS_DIR),$(BUILD_DIR))/synth)
SYNTH_SDC := constraints/$(LEVEL)_func.sdc
RTL_FILES := $(shell sed -e 's/[#].*//' rtl/lgc.f)

.PHONY: synth
synth: $(SYNTH_DIR)/lgc.v

$(SYNTH_DIR)/lgc.v: rtl/lgc.f $(RTL_FILES) $(SYNTH_SDC) constraints/lgc_func.sdc tools/synth.tcl tools/synth.mk
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl . $(SYNTH_DIR) $(SYNTH_SDC) >$(SYNTH_DIR)/synth.log 2>&1 || (tail -n 40 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst setup|Endpoint .*, from)' $(SYNTH_DIR)/synth.log

# SYNTHESIS BY PART
# Each module is synthesized alone with the settings of the block. A module that has a row of its
# own is a box in the module above it. Each word is module:instances in the block:boxes.
SYNTH_PARTS_DIR := $(abspath $(BUILD_DIR)/synth_parts)
SYNTH_PARTS_SDC := constraints/lgc_parts.sdc
SYNTH_PARTS := \
	lgc_cross_correction:2 \
	lgc_interpolation:6 \
	lgc_segment_search:6 \
	lgc_gray_index:2 \
	lgc_lane:2:lgc_cross_correction,lgc_interpolation,lgc_segment_search,lgc_gray_index \
	lgc_flag_pipe:1 \
	lgc_table_control:1 \
	lgc_apb_slave:1 \
	lgc:1:lgc_lane,lgc_table_control,lgc_apb_slave,lgc_flag_pipe

.PHONY: synth-parts
synth-parts: $(SYNTH_PARTS_DIR)/parts.txt

# The top keeps the block's own constraints, because its ports are the block's ports.
# The last rows compare the sum with the flat netlist of make synth, without the SRAMs.
$(SYNTH_PARTS_DIR)/parts.txt: $(SYNTH_DIR)/lgc.v $(SYNTH_PARTS_SDC) tools/synth_parts.tcl tools/synth_parts.awk
	mkdir -p $(SYNTH_PARTS_DIR)
	rm -f $(SYNTH_PARTS_DIR)/*.row
	for part in $(SYNTH_PARTS); do \
	  IFS=: read -r module instances boxes <<< "$$part"; \
	  sdc=$(SYNTH_PARTS_SDC); \
	  if [ $$module = lgc ]; then sdc=$(SYNTH_SDC); fi; \
	  gatesyn tools/synth_parts.tcl $$module $$instances $(SYNTH_PARTS_DIR) $$sdc $${boxes//,/ } \
	    >$(SYNTH_PARTS_DIR)/$$module.log 2>&1 || { tail -n 40 $(SYNTH_PARTS_DIR)/$$module.log; exit 1; }; \
	done
	for part in $(SYNTH_PARTS); do cat $(SYNTH_PARTS_DIR)/$${part%%:*}.row; done | \
	  awk -f tools/synth_parts.awk -v counts=$(SYNTH_DIR)/lgc.counts -v synthesis_log=$(SYNTH_DIR)/synth.log >$@.tmp
	mv $@.tmp $@
	cat $@

# SYNTHESIS OF THE GRADE'S ECO LEVEL
# The patched RTL at the grade's constraints, which sign-off takes as the level's netlist.
.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): $(ECO1_RTL_STAMP) constraints/lgc_148_func.sdc constraints/lgc_func.sdc constraints/lgc_148_slew.sdc tools/synth.tcl
	mkdir -p $(dir $@)
	gatesyn tools/synth.tcl $(ECO1_DIR) $(dir $@) constraints/lgc_148_func.sdc >$(dir $@)synth.log 2>&1 || (tail -n 40 $(dir $@)synth.log; exit 1)
	grep -E '^(cells|registers|area|worst setup|Endpoint .*, from)' $(dir $@)synth.log
