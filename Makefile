# Low-gray compensator: RTL to placed block, checks and sign-off.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all test ci function early check flow FORCE

SIGNOFF_CONFIG := signoff/lgc.toml
BUILD_DIR := build/lgc
STAMP_DIR := $(BUILD_DIR)/stamps

all: place

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its files changes, so a stage is redone when
# the content of its inputs changes and not when a checkout touches their dates.
define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk
-include tools/bench.mk
include tools/flow_checks.mk

# TESTS
# The test command that CI runs: the bench, the flow through placement, the floorplan check,
# equivalence of the placed netlist and the early sign-off on the placed layout.
test ci: function flow check equiv-placed early

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

flow: place

check: check-floorplan check-stage

equiv-placed: $(RESULTS_DIR)/3_place.v
	$(MAKE) equiv EQUIV_NETLIST=$(RESULTS_DIR)/3_place.v EQUIV_DIR=$(BUILD_DIR)/equiv_placed

early: $(RESULTS_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_place.def

include scripts/checks.mk
