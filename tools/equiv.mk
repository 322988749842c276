# EQUIVALENCE
# Proves EQUIV_NETLIST equal to the RTL. The checker refuses paths through a link and inputs
# in its own folder, so it runs in the real folder with its inputs in in/.
EQUIV_NETLIST ?= $(SYNTH_DIR)/lgc.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= $(BUILD_DIR)/equiv
EQUIV_WALL_S ?= 3600

KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_RTL := $(shell sed -e 's/[#].*//' rtl/lgc.f)
comma := ,
EQUIV_LIB_LIST := $(subst ' ','$(comma) ',$(strip $(patsubst %,'%',$(CELL_LIB) $(SRAM_LIBS))))

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top lgc --lib $(CELL_LIB) $(addprefix --lib ,$(SRAM_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL)
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/,(\s*)scan_out\s*,/,$$1/; s/\boutput(\s*\[[^\]]*\])?\s*scan_out\s*;/wire$$1 scan_out;/' \
	    $(EQUIV_NETLIST) >$(EQUIV_DIR)/in/net.v
	if [ -d $(EQUIV_STAGES) ]; then cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages; else mkdir $(EQUIV_DIR)/in/stages; fi
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'lgc'"; \
	  echo "verilog_design2_top: 'lgc'"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['pix_clk', 'apb_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)" ) >$(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml
