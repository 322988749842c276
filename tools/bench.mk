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

# FLOOR BENCH OF LGC_148_ECO1
# make eco1-bench runs the level's own bench in Poppy, make eco1-bench-verilator in Verilator,
# both on the patched RTL. FLOOR_RTL=released runs it on the released RTL, which has no floor
# and reads version 0x01, so every run must fail there.
FLOOR_RUNS ?= floor random
FLOOR_PERIOD_NS ?= 6.734
FLOOR_RTL ?= patched
FLOOR_DIR ?= build/lgc_148_eco1/floor_bench_$(FLOOR_RTL)
FLOOR_SOURCES := build/lgc_148_eco1/model/lgc_model_pkg.sv eco/lgc_148_eco1/lgc_floor_tb.sv
ifeq ($(FLOOR_RTL),released)
FLOOR_RTL_FILES = $(BENCH_RTL)
else
FLOOR_RTL_FILES = $(addprefix build/lgc_148_eco1/,$(BENCH_RTL))
endif
FLOOR_VERDICT = grep -v '^- ' $(FLOOR_DIR)/$$run.log | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: eco1-bench eco1-bench-verilator

eco1-bench: eco1-sources
	mkdir -p $(FLOOR_DIR)
	status=0; \
	for run in $(FLOOR_RUNS); do \
	  poppy sim -DFUNCTIONAL $(FLOOR_RTL_FILES) $(BENCH_MACROS) \
	    -v $(CELL_VERILOG)/sg13g2_stdcell.v -v $(CELL_VERILOG)/sg13g2_udp.v \
	    $(FLOOR_SOURCES) --top lgc_floor_tb +test=$$run +period_ns=$(FLOOR_PERIOD_NS) > $(FLOOR_DIR)/$$run.log 2>&1; \
	  if $(FLOOR_VERDICT); then echo "$$run: pass"; else echo "$$run: FAIL"; status=1; fi; \
	done; \
	exit $$status

eco1-bench-verilator: eco1-sources
	mkdir -p $(FLOOR_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top lgc_floor_tb \
	  --x-initial unique --x-assign unique \
	  --Mdir $(FLOOR_DIR)/verilator -o lgc_floor_tb \
	  $(FLOOR_RTL_FILES) $(BENCH_MACROS) tb/sg13g2_cells.sv $(FLOOR_SOURCES) > $(FLOOR_DIR)/verilator_build.log 2>&1
	status=0; \
	for run in $(FLOOR_RUNS); do \
	  $(FLOOR_DIR)/verilator/lgc_floor_tb +test=$$run +period_ns=$(FLOOR_PERIOD_NS) > $(FLOOR_DIR)/$$run.log 2>&1; \
	  if $(FLOOR_VERDICT); then echo "$$run: pass"; else echo "$$run: FAIL"; status=1; fi; \
	done; \
	exit $$status
