# TESTBENCH
# make bench runs every bench run in Poppy, make bench-verilator builds and runs them in Verilator.

BENCH_RUNS ?= workload tables search extremes rewrite staging resets reset_start stopped latency
BENCH_PERIOD_NS ?= 7.272
BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MACROS := $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v
BENCH_RTL = $(shell cat rtl/lgc.f)
BENCH_SOURCES := model/lgc_model_pkg.sv tb/lgc_tb.sv

# A run passes when the last line that the bench prints is BENCH PASS.
BENCH_VERDICT = grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: bench bench-verilator

# Poppy takes the kit's cell models. reset_start also runs from a random two-state start.
bench:
	mkdir -p $(BENCH_DIR)
	status=0; \
	for run in $(BENCH_RUNS); do \
	  poppy sim -DFUNCTIONAL $(BENCH_RTL) $(BENCH_MACROS) \
	    -v $(CELL_VERILOG)/sg13g2_stdcell.v -v $(CELL_VERILOG)/sg13g2_udp.v \
	    $(BENCH_SOURCES) --top lgc_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  if $(BENCH_VERDICT); then echo "$$run: pass"; else echo "$$run: FAIL"; status=1; fi; \
	done; \
	run=reset_start_random; \
	poppy sim -DFUNCTIONAL $(BENCH_RTL) $(BENCH_MACROS) \
	  -v $(CELL_VERILOG)/sg13g2_stdcell.v -v $(CELL_VERILOG)/sg13g2_udp.v \
	  --two-state=random:7 --two-state-module lgc \
	  $(BENCH_SOURCES) --top lgc_tb +test=reset_start +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	if $(BENCH_VERDICT); then echo "$$run: pass"; else echo "$$run: FAIL"; status=1; fi; \
	exit $$status

# The kit's UDP cell models do not run in Verilator, so tb/sg13g2_cells.sv stands in for them.
bench-verilator:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top lgc_tb \
	  --Mdir $(BENCH_DIR)/verilator -o lgc_tb \
	  $(BENCH_RTL) $(BENCH_MACROS) tb/sg13g2_cells.sv $(BENCH_SOURCES) > $(BENCH_DIR)/verilator_build.log 2>&1
	status=0; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/verilator/lgc_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  if $(BENCH_VERDICT); then echo "$$run: pass"; else echo "$$run: FAIL"; status=1; fi; \
	done; \
	exit $$status
