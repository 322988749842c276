# Low-gray compensator: RTL to placed block, checks and sign-off.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all test ci function early check flow signoff

# LEVELS
# LEVEL names the configuration, the flow settings and the build folder: lgc is revision A,
# from which revision B's ECO starts, lgc_148 is the 148.5 MHz grade of the same RTL and
# lgc_compact the compact derivative.
LEVEL ?= lgc
GRADE := lgc_148
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
BUILD_DIR := build/$(LEVEL)

all: views

# From revision A's make, the views of every level.
ifeq ($(LEVEL),lgc)
views: grade-views compact-views
endif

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

# THE COMPACT DERIVATIVE
# compact-TARGET makes TARGET for level lgc_compact in build/lgc_compact. Its netlist is
# revision A's synthesis, which make builds as revision A's.
COMPACT := lgc_compact
compact-%:
	env $(addprefix -u ,$(LEVEL_SETTINGS)) $(MAKE) --no-print-directory LEVEL=$(COMPACT) $*

ifeq ($(LEVEL),$(COMPACT))
$(NETLIST): rtl/lgc.f $(RTL_FILES) constraints/lgc_func.sdc tools/synth.tcl
	env $(addprefix -u ,$(LEVEL_SETTINGS)) $(MAKE) --no-print-directory LEVEL=lgc synth
endif

# TESTS
# The test command that CI runs, for revision A and for the grade: the bench, the flow through
# placement, the floorplan check, equivalence of the placed netlist and the early sign-off on
# the placed layout. The grade's ECO level adds its benches and mutants on the patched RTL and
# an early sign-off on its synthesized netlist, and the compact derivative its flow through
# placement, its floorplan and stage checks and an early sign-off.
LAYOUT_TESTS := flow check equiv-placed early
test ci: function $(LAYOUT_TESTS) grade-function $(addprefix grade-,$(LAYOUT_TESTS)) eco1-function eco1-early \
         compact-flow compact-check compact-early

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
# Rebuilds the five levels to GDS with their views, runs the sign-off command on them side by
# side and then the project's own checks on each, the four-state check's bad inputs on
# revision A's RTL and final netlist, the check of each level's timing models
# against its layout, and the SRAM test on the RTL and on revision A's final netlist. A miss of
# the views check that a row views/LEVEL/CLOCK of signoff/pending covers is reported as open
# and passes; the grade's results, judged against its rows 5 ps lower, must fail. Everything
# runs even after a miss, so one report shows them all. SIGNOFF_FLAGS=--release applies the release bars. At most
# SIGNOFF_JOBS sign-off runs share the machine, since each takes about 8 GB in its DRC step;
# the memory in use is sampled every 10 s and its peak printed at the end.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 4
LEVELS := lgc lgc_revb $(GRADE) $(ECO1) $(COMPACT)

signoff: gds revb views grade-gds grade-views eco1-sources eco1-synth eco1 eco1-compare-gds compact-gds compact-views
	status=0; running=0; \
	while sleep 10; do free -m | awk '/^Mem:/ { print $$3 }'; done > build/signoff_memory.txt & sampler=$$!; \
	for level in $(LEVELS); do \
	  if [ $$running -ge $(SIGNOFF_JOBS) ]; then wait -n; running=$$((running - 1)); fi; \
	  rm -f build/$$level/signoff.status; \
	  ( signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) > build/$$level/signoff.log 2>&1; \
	    echo $$? > build/$$level/signoff.status ) & running=$$((running + 1)); \
	done; \
	while [ $$running -gt 0 ]; do wait -n; running=$$((running - 1)); done; \
	kill $$sampler; \
	for level in $(LEVELS); do \
	  cat build/$$level/signoff.log; \
	  [ "$$(cat build/$$level/signoff.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	sort -n build/signoff_memory.txt | tail -n 1 | awk '{ printf "peak memory in use during sign-off: %.1f GB\n", $$1 / 1024 }'; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory four-state-bad || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_BUILD=$(REVB_DIR) CHECK_DIR=$(REVB_DIR)/checks \
	  SCAN_SHIFT_CHAINS=$(RESULTS_DIR)/reports/scan_chains.rpt || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-own-checks CHECK_BUILD=$(ECO1_DIR) CHECK_DIR=$(ECO1_DIR)/checks \
	  SCAN_SHIFT_CHAINS=build/$(GRADE)/reports/scan_chains.rpt \
	  FOUR_STATE_RTL="$(addprefix $(ECO1_DIR)/,$(RTL_FILES))" || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	$(MAKE) --no-print-directory -k check-views || status=1; \
	$(MAKE) --no-print-directory -k grade-check-views || status=1; \
	$(MAKE) --no-print-directory compact-check-views || status=1; \
	$(MAKE) --no-print-directory compact-check-views-bad || status=1; \
	$(MAKE) --no-print-directory grade-check-views-rows-bad || status=1; \
	$(MAKE) --no-print-directory -k sram-test sram-test-netlist sram-test-fault || status=1; \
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
