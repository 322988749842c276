# PROJECT CHECKS
# Each file is a variable, so that a check can run on an earlier stage, for example
# make scan-shift SCAN_SHIFT_NETLIST=build/lgc/3_place.v
CHECK_BUILD        ?= $(BUILD_DIR)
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
CLOCK_SKEW_ARGS    ?=
TOPMETAL2_GDS      ?= $(CHECK_BUILD)/final.gds
POWER_SOURCES_DEF  ?= $(CHECK_BUILD)/final.def

include tools/sim.mk

.PHONY: clock-skew topmetal2 power-sources check-power-file check-power-sources own-checks

clock-skew:
	$(CHECK_PYTHON) scripts/clock_skew.py $(CLOCK_SKEW_DEF) --limit $(CLOCK_SKEW_LIMIT) \
	  --openroad $(CHECK_OPENROAD) --threads $(CHECK_THREADS) --work $(CHECK_DIR)/clock_skew \
	  $(CLOCK_SKEW_ARGS)

topmetal2:
	$(CHECK_PYTHON) scripts/check_topmetal2.py $(TOPMETAL2_GDS)

# IR-DROP FEED POINTS
# Both revisions share one outline and one grid, so both configurations include one
# generated file. The top level is assumed to run TopMetal2 straps at a 100 um pitch per rail.
POWER_SOURCES      := signoff/lgc.power.toml
POWER_SOURCES_ARGS := --config flow/lgc/config.mk --die 1909.44 1270.08 --top-pitch 100 --top-vdd 60 --top-vss 110

power-sources:
	$(CHECK_PYTHON) scripts/power_sources.py $(POWER_SOURCES_ARGS) --output $(POWER_SOURCES)

# The file check needs no layout and runs in the tests. The sign-off check also finds every
# point on a strap of its net in the routed layout.
check-power-file:
	$(CHECK_PYTHON) scripts/power_sources.py $(POWER_SOURCES_ARGS) --output $(CHECK_DIR)/power.toml \
	  --compare $(POWER_SOURCES)

check-power-sources:
	$(CHECK_PYTHON) scripts/power_sources.py $(POWER_SOURCES_ARGS) --output $(CHECK_DIR)/power.toml \
	  --compare $(POWER_SOURCES) --def $(POWER_SOURCES_DEF)

# PIN POSITIONS
# Revision B's routed pins, kept in the repository for the floorplan check of the grade, which
# takes them. Run it again whenever revision B's pins move.
.PHONY: pin-positions
pin-positions:
	$(CHECK_PYTHON) scripts/pin_positions.py --def build/lgc_revb/final.def --output eco/pins_revb_positions.txt

# Every check runs even after one fails, so that a sign-off run shows all the misses.
own-checks:
	@failed=""; \
	for check in scan-shift four-state clock-skew topmetal2 check-power-sources; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: scan-shift four-state clock-skew topmetal2 check-power-sources"
