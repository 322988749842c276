# SIMULATOR
# The kit's cell models run without their specify blocks, and the SRAM models need
# FUNCTIONAL for their behavioural core. The checks fill in {top} and {files}.
CHECK_SIMULATOR = poppy sim -nospecify -DFUNCTIONAL --threads $(CHECK_THREADS) --top {top} -f {files}

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v

.PHONY: scan-shift four-state four-state-rtl four-state-netlist

scan-shift:
	$(CHECK_PYTHON) scripts/scan_shift.py $(SCAN_SHIFT_NETLIST) --chains $(SCAN_SHIFT_CHAINS) \
	  --models $(CHECK_MODELS) --simulator '$(CHECK_SIMULATOR)' --work $(CHECK_DIR)/scan_shift

four-state: four-state-rtl four-state-netlist

four-state-rtl:
	$(CHECK_PYTHON) scripts/four_state.py $(FOUR_STATE_RTL) \
	  --models $(CHECK_MODELS) --simulator '$(CHECK_SIMULATOR)' --work $(CHECK_DIR)/four_state_rtl

four-state-netlist:
	$(CHECK_PYTHON) scripts/four_state.py $(FOUR_STATE_NETLIST) \
	  --models $(CHECK_MODELS) --simulator '$(CHECK_SIMULATOR)' --work $(CHECK_DIR)/four_state_netlist

# BAD INPUTS
# The four-state check on copies of the RTL and of the final netlist in which registers lose
# their reset (scripts/four_state_fault.py). Each run must fail, and must fail on the output
# that the fault reaches: the APB slave's busy and finish on apb_pready, the valid pipe on
# drv_valid.
FOUR_STATE_BAD_RTL     ?= $(RTL_FILES)
FOUR_STATE_BAD_NETLIST ?= $(FOUR_STATE_NETLIST)
FOUR_STATE_FAULTS      := apb-busy valid-pipe
FOUR_STATE_FAULT_apb-busy_REGISTERS   := apb_slave.busy apb_slave.finish
FOUR_STATE_FAULT_apb-busy_OUTPUT      := apb_pready
FOUR_STATE_FAULT_valid-pipe_REGISTERS := flag_pipe.valid
FOUR_STATE_FAULT_valid-pipe_OUTPUT    := drv_valid

.PHONY: four-state-bad
four-state-bad:
	@test -f $(FOUR_STATE_BAD_NETLIST) || { echo "four-state-bad: FAIL, no $(FOUR_STATE_BAD_NETLIST)"; exit 1; }
	@status=0; \
	$(foreach fault,$(FOUR_STATE_FAULTS), \
	for kind in rtl netlist; do \
	  work=$(CHECK_DIR)/four_state_bad/$(fault)_$$kind; rm -rf $$work; mkdir -p $$work; \
	  if [ $$kind = rtl ]; then \
	    $(CHECK_PYTHON) scripts/four_state_fault.py rtl --fault $(fault) --output $$work/design $(FOUR_STATE_BAD_RTL) \
	      && design=$$work/design/files.f || { status=1; continue; }; \
	  else \
	    $(CHECK_PYTHON) scripts/four_state_fault.py netlist $(addprefix --register ,$(FOUR_STATE_FAULT_$(fault)_REGISTERS)) \
	      --output $$work/design/final.v $(FOUR_STATE_BAD_NETLIST) && design=$$work/design/final.v || { status=1; continue; }; \
	  fi; \
	  if $(CHECK_PYTHON) scripts/four_state.py $$design --models $(CHECK_MODELS) --simulator '$(CHECK_SIMULATOR)' \
	      --work $$work/run > $$work/four_state.out 2>&1; then \
	    echo "four-state-bad $(fault) $$kind: FAIL, the check passed; see $$work/four_state.out"; status=1; \
	  elif grep -q '^four-state: $(FOUR_STATE_FAULT_$(fault)_OUTPUT): unknown' $$work/four_state.out; then \
	    echo "four-state-bad $(fault) $$kind: fails as it must: $$(grep -m1 '^four-state: $(FOUR_STATE_FAULT_$(fault)_OUTPUT): unknown' $$work/four_state.out | cut -d' ' -f2-)"; \
	  else \
	    echo "four-state-bad $(fault) $$kind: FAIL, the check failed but not on $(FOUR_STATE_FAULT_$(fault)_OUTPUT); see $$work/four_state.out"; status=1; \
	  fi; \
	done; ) \
	exit $$status
