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
