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

# SRAM PRODUCTION TEST
# make sram-test runs the march of tb/lgc_sram_tb.sv on the RTL and make sram-test-netlist on
# revision A's final netlist, which must already be built. make sram-test-fault runs the RTL
# with a stuck-at and with a bridging fault in one SRAM cell, and passes only when each run
# fails and names that cell alone.
SRAM_TEST_DIR ?= build/sram_test
SRAM_TEST_THREADS ?= 4
SRAM_TEST_NETLIST ?= build/lgc/final.v
SRAM_TEST_SIMULATOR := poppy sim --threads $(SRAM_TEST_THREADS) --build-threads $(SRAM_TEST_THREADS) -DFUNCTIONAL
SRAM_TEST_MODELS := $(BENCH_MACROS) -v $(CELL_VERILOG)/sg13g2_stdcell.v -v $(CELL_VERILOG)/sg13g2_udp.v
SRAM_TEST_TOP := tb/lgc_sram_tb.sv --top lgc_sram_tb
SRAM_TEST_LAST = grep -v '^- ' $(SRAM_TEST_DIR)/$$run.log | tail -n 1

# lane, table, entry, bit and kind of each injected fault, and the line that must name it
SRAM_FAULT_RUNS ?= stuck bridge
SRAM_FAULT_stuck := +fault=stuck0 +fault_lane=1 +fault_table=3 +fault_entry=173 +fault_bit=41
SRAM_FAULT_stuck_CELL := lane_1.color[1].interp entry 173 bit 41
SRAM_FAULT_bridge := +fault=bridge +fault_lane=0 +fault_table=0 +fault_entry=90 +fault_bit=40 +fault_aggressor=8
SRAM_FAULT_bridge_CELL := lane_0.coef_a entry 90 bit 40

.PHONY: sram-test sram-test-netlist sram-test-fault

sram-test:
	mkdir -p $(SRAM_TEST_DIR)
	run=rtl; start=$$SECONDS; \
	$(SRAM_TEST_SIMULATOR) $(BENCH_RTL) $(SRAM_TEST_MODELS) $(SRAM_TEST_TOP) > $(SRAM_TEST_DIR)/$$run.log 2>&1; \
	if [ "$$($(SRAM_TEST_LAST))" = 'BENCH PASS' ]; then \
	  echo "sram-test $$run: pass in $$((SECONDS - start)) s"; \
	else \
	  echo "sram-test $$run: FAIL, see $(SRAM_TEST_DIR)/$$run.log"; exit 1; \
	fi

# The netlist is never rebuilt here, so a missing one fails the run.
sram-test-netlist:
	mkdir -p $(SRAM_TEST_DIR)
	test -f $(SRAM_TEST_NETLIST) || { echo "sram-test netlist: FAIL, no $(SRAM_TEST_NETLIST)"; exit 1; }
	run=netlist; start=$$SECONDS; \
	$(SRAM_TEST_SIMULATOR) -nospecify -DGATE_LEVEL $(SRAM_TEST_NETLIST) $(SRAM_TEST_MODELS) $(SRAM_TEST_TOP) \
	  > $(SRAM_TEST_DIR)/$$run.log 2>&1; \
	if [ "$$($(SRAM_TEST_LAST))" = 'BENCH PASS' ]; then \
	  echo "sram-test $$run: pass in $$((SECONDS - start)) s"; \
	else \
	  echo "sram-test $$run: FAIL, see $(SRAM_TEST_DIR)/$$run.log"; exit 1; \
	fi

sram-test-fault:
	mkdir -p $(SRAM_TEST_DIR)
	status=0; \
	$(foreach fault,$(SRAM_FAULT_RUNS), \
	run=fault_$(fault); start=$$SECONDS; \
	$(SRAM_TEST_SIMULATOR) $(BENCH_RTL) $(SRAM_TEST_MODELS) $(SRAM_TEST_TOP) $(SRAM_FAULT_$(fault)) \
	  > $(SRAM_TEST_DIR)/$$run.log 2>&1; \
	if [ "$$($(SRAM_TEST_LAST))" = 'BENCH FAIL' ] \
	   && grep -q '^misses: .*, 1 failing cells$$' $(SRAM_TEST_DIR)/$$run.log \
	   && grep -qF 'failing bit $(SRAM_FAULT_$(fault)_CELL):' $(SRAM_TEST_DIR)/$$run.log; then \
	  echo "sram-test $$run: fails as expected on $(SRAM_FAULT_$(fault)_CELL) in $$((SECONDS - start)) s"; \
	else \
	  echo "sram-test $$run: FAIL, the bench did not find $(SRAM_FAULT_$(fault)_CELL) alone"; status=1; \
	fi;) \
	exit $$status
