# Low-gray compensator: RTL to placed block, checks and sign-off.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all test ci function early check flow signoff

# LEVELS
# LEVEL names the configuration, the flow settings and the build folder: lgc is revision A,
# from which revision B's ECO starts, and lgc_148 is the 148.5 MHz grade of the same RTL.
LEVEL ?= lgc
GRADE := lgc_148
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
BUILD_DIR := build/$(LEVEL)

all: views grade-views

# SOURCE DATES
# Unchanged sources get their recorded dates back before make compares dates, so a stage is
# redone when the content of its inputs changes and not when a checkout touches them.
# One record serves every level, and only the outermost make keeps it.
ifeq ($(filter clean,$(MAKECMDGOALS))$(MAKELEVEL),0)
$(info $(shell python3 scripts/keep_dates.py build/source_dates.tsv))
endif

include eco/grade_eco.mk
include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk
-include tools/bench.mk
include tools/flow_checks.mk
ifeq ($(LEVEL),lgc)
include tools/eco.mk
endif
include tools/eco_grade.mk
include tools/views.mk

# THE GRADE
# grade-TARGET makes TARGET for the 148.5 MHz grade in build/lgc_148, for example
# make grade-place or make grade-gds.
# The settings that a level's flow exports with ?= are cleared, so that the grade takes its own.
LEVEL_SETTINGS := RESULTS_DIR REPORTS_DIR LOG_DIR NETLIST SDC_FILE FUNC_SDC CLOCK_TCL
grade-%:
	env $(addprefix -u ,$(LEVEL_SETTINGS)) $(MAKE) --no-print-directory LEVEL=$(GRADE) $*

# TESTS
# The test command that CI runs, for revision A and for the grade: the bench, the flow through
# placement, the floorplan check, equivalence of the placed netlist and the early sign-off on
# the placed layout. The grade's ECO level adds its benches and mutants on the patched RTL and
# an early sign-off on its synthesized netlist.
LAYOUT_TESTS := flow check equiv-placed early
test ci: function $(LAYOUT_TESTS) grade-function $(addprefix grade-,$(LAYOUT_TESTS)) eco1-function eco1-early

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

flow: place

check: check-floorplan check-stage check-power-file

equiv-placed: $(RESULTS_DIR)/3_place.v
	$(MAKE) equiv EQUIV_NETLIST=$(RESULTS_DIR)/3_place.v EQUIV_DIR=$(BUILD_DIR)/equiv_placed

early: $(RESULTS_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_place.def

include scripts/checks.mk

# SIGN-OFF
# Rebuilds the four levels to GDS with their views, runs the sign-off command on all four
# side by side and then the project's own checks on each. Everything runs even after a miss,
# so one report shows them all. SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
LEVELS := lgc lgc_revb $(GRADE) $(ECO1)

signoff: gds revb views grade-gds grade-views eco1-sources eco1-synth eco1 eco1-compare-gds
	status=0; pids=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) > build/$$level/signoff.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do cat build/$$level/signoff.log; done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_BUILD=$(REVB_DIR) CHECK_DIR=$(REVB_DIR)/checks \
	  SCAN_SHIFT_CHAINS=$(RESULTS_DIR)/reports/scan_chains.rpt || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-own-checks CHECK_BUILD=$(ECO1_DIR) CHECK_DIR=$(ECO1_DIR)/checks \
	  SCAN_SHIFT_CHAINS=build/$(GRADE)/reports/scan_chains.rpt \
	  FOUR_STATE_RTL="$(addprefix $(ECO1_DIR)/,$(RTL_FILES))" || status=1; \
	$(MAKE) --no-print-directory worst-paths || status=1; \
	exit $$status

# WORST PATHS
# Five worst setup paths in each mode at the slow corner and five worst hold paths at the
# fast corner, read from the sign-off timing reports, for the run records.
.PHONY: worst-paths
worst-paths:
	set -e; for name in $(LEVELS); do \
	  timing=build/signoff/$$name/timing; report=build/$$name/reports/worst_paths.txt; \
	  mkdir -p build/$$name/reports; \
	  echo "$$name setup, func, slow" > $$report; \
	  $(PYTHON_EXE) scripts/worst_paths.py $$timing/func/slow_*/setup.rpt >> $$report; \
	  echo "$$name setup, shift, slow" >> $$report; \
	  $(PYTHON_EXE) scripts/worst_paths.py $$timing/shift/slow_*/setup.rpt >> $$report; \
	  echo "$$name hold, func and shift, fast" >> $$report; \
	  $(PYTHON_EXE) scripts/worst_paths.py $$timing/func/fast_*/hold.rpt $$timing/shift/fast_*/hold.rpt >> $$report; \
	  cat $$report; \
	done
