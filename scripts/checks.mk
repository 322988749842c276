# PROJECT CHECKS
# Each file is a variable, so that a check can run on an earlier stage, for example
# make scan-shift SCAN_SHIFT_NETLIST=build/lgc/3_place.v
CHECK_BUILD        ?= build/lgc
CHECK_DIR          ?= $(CHECK_BUILD)/checks
CHECK_THREADS      ?= 4
CHECK_PYTHON       ?= $(or $(PYTHON_EXE),python3)
CHECK_OPENROAD     ?= openroad

SCAN_SHIFT_NETLIST ?= $(CHECK_BUILD)/final.v
SCAN_SHIFT_CHAINS  ?= $(CHECK_BUILD)/reports/scan_chains.rpt
FOUR_STATE_RTL     ?= rtl/lgc.f
FOUR_STATE_NETLIST ?= $(CHECK_BUILD)/final.v
CLOCK_SKEW_DEF     ?= $(CHECK_BUILD)/final.def
CLOCK_SKEW_LIMIT   ?= 0.6
TOPMETAL2_GDS      ?= $(CHECK_BUILD)/final.gds

include tools/sim.mk

.PHONY: clock-skew topmetal2 own-checks

clock-skew:
	$(CHECK_PYTHON) scripts/clock_skew.py $(CLOCK_SKEW_DEF) --limit $(CLOCK_SKEW_LIMIT) \
	  --openroad $(CHECK_OPENROAD) --threads $(CHECK_THREADS) --work $(CHECK_DIR)/clock_skew

topmetal2:
	$(CHECK_PYTHON) scripts/check_topmetal2.py $(TOPMETAL2_GDS)

# Every check runs even after one fails, so that a sign-off run shows all the misses.
own-checks:
	@failed=""; \
	for check in scan-shift four-state clock-skew topmetal2; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: scan-shift four-state clock-skew topmetal2"
