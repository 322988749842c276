# SYNTHESIS
# The netlist goes beside the layout stages, so a run in another RESULTS_DIR keeps its own.
SYNTH_DIR := $(abspath $(or $(RESULTS_DIR),$(BUILD_DIR))/synth)
SYNTH_SDC := constraints/lgc_func.sdc
RTL_FILES := $(shell sed -e 's/[#].*//' rtl/lgc.f)

.PHONY: synth
synth: $(SYNTH_DIR)/lgc.v

$(SYNTH_DIR)/lgc.v: rtl/lgc.f $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/synth.mk
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl . $(SYNTH_DIR) $(SYNTH_SDC) >$(SYNTH_DIR)/synth.log 2>&1 || (tail -n 40 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst setup|Endpoint .*, from)' $(SYNTH_DIR)/synth.log
