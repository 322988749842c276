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
# Both revisions and the grade share one outline and one grid, so their configurations include
# one generated file; a level with another outline names its own in its settings. The top level
# is assumed to run TopMetal2 straps at a 100 um pitch per rail.
POWER_SOURCES      ?= signoff/lgc.power.toml
POWER_SOURCES_ARGS ?= --config flow/lgc/config.mk --die 1909.44 1270.08 --top-pitch 100 --top-vdd 60 --top-vss 110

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
# takes them. Run it again whenever revision B's pins move. A level with pins of its own names
# its layout and file in its settings.
PIN_POSITIONS_LAYOUT ?= build/lgc_revb/final.def
PIN_POSITIONS_FILE   ?= eco/pins_revb_positions.txt

.PHONY: pin-positions
pin-positions:
	$(CHECK_PYTHON) scripts/pin_positions.py --def $(PIN_POSITIONS_LAYOUT) --output $(PIN_POSITIONS_FILE) \
	  --command "make $(if $(filter $(COMPACT),$(LEVEL)),compact-)pin-positions"

# Every check runs even after one fails, so that a sign-off run shows all the misses.
own-checks:
	@failed=""; \
	for check in scan-shift four-state clock-skew topmetal2 check-power-sources check-spares; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: scan-shift four-state clock-skew topmetal2 check-power-sources check-spares"

# SRAM PIN SLEW
# The worst edge at an SRAM pin at each corner, read from the sign-off run's netlist and
# parasitics, for the release record. Sign-off's electrical check judges it.
SIGNOFF_RUN  ?= build/signoff/$(LEVEL)
SIGNOFF_SRAM_LIB  := $(CHECK_KIT)/sg13g2_sram/lib
SIGNOFF_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell
SIGNOFF_LIBS_slow := $(SIGNOFF_CELL_LIB)_slow_1p08V_125C.lib $(foreach sram,$(COEF_SRAM) $(INTERP_SRAM),$(SIGNOFF_SRAM_LIB)/$(sram)_slow_1p08V_125C.lib)
SIGNOFF_LIBS_typ  := $(SIGNOFF_CELL_LIB)_typ_1p20V_25C.lib $(foreach sram,$(COEF_SRAM) $(INTERP_SRAM),$(SIGNOFF_SRAM_LIB)/$(sram)_typ_1p20V_25C.lib)
SIGNOFF_LIBS_fast := $(SIGNOFF_CELL_LIB)_fast_1p32V_m40C.lib $(foreach sram,$(COEF_SRAM) $(INTERP_SRAM),$(SIGNOFF_SRAM_LIB)/$(sram)_fast_1p32V_m55C.lib)
SIGNOFF_SPEF_slow := slow_1p08V_125C
SIGNOFF_SPEF_typ  := typ_1p20V_25C
SIGNOFF_SPEF_fast := fast_1p32V_m40C

.PHONY: sram-pin-slew
sram-pin-slew:
	@mkdir -p $(CHECK_DIR)
	set -e; for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(SIGNOFF_LIBS_slow)"; spef=$(SIGNOFF_SPEF_slow);; \
	    typ) libs="$(SIGNOFF_LIBS_typ)"; spef=$(SIGNOFF_SPEF_typ);; fast) libs="$(SIGNOFF_LIBS_fast)"; spef=$(SIGNOFF_SPEF_fast);; esac; \
	  SIGNOFF_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" SIGNOFF_LIBS="$$libs" SIGNOFF_CORNER=$$corner \
	  SIGNOFF_NETLIST=$(SIGNOFF_RUN)/layout/final.v SIGNOFF_SPEF=$(SIGNOFF_RUN)/parasitics/$$spef.spef \
	  SIGNOFF_SDC=$(firstword $(FUNC_SDC)) $(CHECK_OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) flow/sram_slew.tcl \
	    > $(CHECK_DIR)/sram_slew_$$corner.log 2>&1 || { tail -n 5 $(CHECK_DIR)/sram_slew_$$corner.log; exit 1; }; \
	  grep '^SRAM_SLEW' $(CHECK_DIR)/sram_slew_$$corner.log; \
	done

# PATH CLASSES AT SIGN-OFF
# The worst setup path of each budget class, timed on the sign-off run's netlist and slow
# parasitics, for the run records.
.PHONY: signoff-classes
signoff-classes:
	@mkdir -p $(CHECK_DIR)
	SIGNOFF_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" SIGNOFF_LIBS="$(SIGNOFF_LIBS_slow)" \
	  SIGNOFF_NETLIST=$(SIGNOFF_RUN)/layout/final.v SIGNOFF_SPEF=$(SIGNOFF_RUN)/parasitics/$(SIGNOFF_SPEF_slow).spef \
	  SIGNOFF_SDC=$(firstword $(FUNC_SDC)) REPORTS_DIR=$(CHECK_DIR) REPORT_PATH_CLASSES=1 \
	  $(CHECK_OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) flow/signoff_classes.tcl > $(CHECK_DIR)/signoff_classes.log 2>&1 \
	  || { tail -n 5 $(CHECK_DIR)/signoff_classes.log; exit 1; }
	$(CHECK_PYTHON) scripts/path_classes.py $(CHECK_DIR)/signoff_slow_classes.rpt

# The same classes' worst hold paths at the fast corner.
.PHONY: signoff-classes-hold
signoff-classes-hold:
	@mkdir -p $(CHECK_DIR)
	SIGNOFF_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" SIGNOFF_LIBS="$(SIGNOFF_LIBS_fast)" \
	  SIGNOFF_NETLIST=$(SIGNOFF_RUN)/layout/final.v SIGNOFF_SPEF=$(SIGNOFF_RUN)/parasitics/$(SIGNOFF_SPEF_fast).spef \
	  SIGNOFF_SDC=$(firstword $(FUNC_SDC)) REPORTS_DIR=$(CHECK_DIR) REPORT_PATH_CLASSES=1 SIGNOFF_PATH_DELAY=min \
	  $(CHECK_OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) flow/signoff_classes.tcl > $(CHECK_DIR)/signoff_classes_hold.log 2>&1 \
	  || { tail -n 5 $(CHECK_DIR)/signoff_classes_hold.log; exit 1; }
	$(CHECK_PYTHON) scripts/path_classes.py $(CHECK_DIR)/signoff_fast_hold_classes.rpt

# SPARE CELLS
# Spares by type in a layout against the plan's figures in the level's settings; a level
# without SPARE_FIELD plans none and must have none.
SPARE_COUNT_DEF ?= $(CHECK_BUILD)/final.def

.PHONY: check-spares
check-spares:
	$(CHECK_PYTHON) scripts/spare_count.py --def $(SPARE_COUNT_DEF) --settings flow/$(LEVEL)/config.mk
