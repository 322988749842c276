# HAND-OFF VIEWS
# Each revision gets the same set of views from its final database and its own functional
# constraints: revision A under build/lgc/views, revision B under build/lgc_revb/views.

# CORNERS
VIEW_LIB_FILES_slow := $(SLOW_LIB_FILES)
VIEW_LIB_FILES_fast := $(FAST_LIB_FILES)
VIEW_LIB_FILES_typ  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(or $(SRAM_LIB_DIR),$(PLATFORM_DIR)/lib)/$(COEF_SRAM)_typ_1p20V_25C.lib \
                       $(or $(SRAM_LIB_DIR),$(PLATFORM_DIR)/lib)/$(INTERP_SRAM)_typ_1p20V_25C.lib
# The kit's extraction rules are nominal. Max and min RC scale the capacitance by the spread
# of its other rule sets, as the sign-off extraction does.
VIEW_CAPACITANCE_slow := $(or $(RC_SCALE_SLOW),1.12)
VIEW_CAPACITANCE_fast := $(or $(RC_SCALE_FAST),0.88)

# MODES
# The functional views come from the constraints of the level's functional mode and the shift
# views from those of its shift mode, as its sign-off configuration lists them. Shift models
# are written at the slow and fast corners, where shift timing is judged.
VIEW_SHIFT_CORNERS := slow fast
VIEW_MODE_SDC = $(shell python3 -c 'import sys, tomllib; \
  modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[2])))' $(1) $(2))

.PHONY: views views-check check-views check-views-bad check-views-rows-bad views-reader-trial

# RULES FOR ONE LEVEL
# $(1) name, $(2) folder of its final database, $(3) sign-off configuration, $(4) pin order
define view_rules
VIEW_SDC_func_$(1)  := $$(call VIEW_MODE_SDC,$(3),func)
VIEW_SDC_shift_$(1) := $$(call VIEW_MODE_SDC,$(3),shift)
$$(if $$(and $$(VIEW_SDC_func_$(1)),$$(VIEW_SDC_shift_$(1))),,$$(error no func or shift constraints in $(3)))
VIEWS_DIR_$(1)  := $(2)/views
VIEW_LIBS_$(1)  := $$(foreach corner,slow typ fast,$(2)/views/$(DESIGN_NAME)_$$(corner).lib) \
                   $$(foreach corner,$(VIEW_SHIFT_CORNERS),$(2)/views/$(DESIGN_NAME)_shift_$$(corner).lib)
VIEW_NAMES_$(1) := $$(addprefix $(2)/views/$(DESIGN_NAME), .gds .lef .v .sdc _shift.sdc \
                     $$(foreach corner,slow typ fast,_$$(corner).spef)) $$(VIEW_LIBS_$(1))
VIEW_RUN_$(1)    = RESULTS_DIR=$(abspath $(2)) VIEWS_DIR=$(2)/views $(PNR) -exit -no_splash -threads $(PNR_THREADS)

.PHONY: views-$(1) check-views-$(1) check-views-bad-$(1) check-views-rows-bad-$(1) views-reader-trial-$(1)
views-$(1): $$(VIEW_NAMES_$(1)) $(2)/reports/views_check.rpt
check-views-$(1): $(2)/reports/views_compare.rpt

$(2)/views/$(DESIGN_NAME).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/views/$(DESIGN_NAME).v: $(2)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# PARASITICS
$(2)/views/$(DESIGN_NAME)_typ.spef: $(2)/final.odb flow/views.tcl
	@mkdir -p $$(@D) $(2)/logs
	VIEW_STEP=parasitics VIEW_SPEF=$$@ VIEW_LIB_FILES="$$(VIEW_LIB_FILES_typ)" \
	  $$(VIEW_RUN_$(1)) -log $(2)/logs/views_parasitics.log flow/views.tcl > /dev/null

$(2)/views/$(DESIGN_NAME)_slow.spef $(2)/views/$(DESIGN_NAME)_fast.spef: \
    $(2)/views/$(DESIGN_NAME)_%.spef: $(2)/views/$(DESIGN_NAME)_typ.spef scripts/scale_spef.py
	$$(PYTHON_EXE) scripts/scale_spef.py --input $$< --output $$@ --capacitance-scale $$(VIEW_CAPACITANCE_$$*)

# CONSTRAINTS
# A level's SDC may source the files beside it. The layout session reads them as one file,
# and the hand-off copy of each mode is written as plain SDC against the routed clock tree.
$(2)/views_func.sdc: $(3) $$(VIEW_SDC_func_$(1)) $(FUNC_SDC)
	@mkdir -p $$(@D)
	awk '/^source \[file join \[file dirname \[info script\]\] [^ ]+\]$$$$/ { \
	       file = "constraints/" substr($$$$NF, 1, length($$$$NF) - 1); \
	       while ((getline line < file) > 0) print line; next } { print }' $$(VIEW_SDC_func_$(1)) > $$@

$(2)/views_shift.sdc: $(3) $$(VIEW_SDC_shift_$(1)) $(FUNC_SDC)
	@mkdir -p $$(@D)
	awk '/^source \[file join \[file dirname \[info script\]\] [^ ]+\]$$$$/ { \
	       file = "constraints/" substr($$$$NF, 1, length($$$$NF) - 1); \
	       while ((getline line < file) > 0) print line; next } { print }' $$(VIEW_SDC_shift_$(1)) > $$@

$(2)/views/$(DESIGN_NAME).sdc: $(2)/final.odb $(2)/views/$(DESIGN_NAME)_slow.spef $(2)/views_func.sdc \
    flow/views.tcl flow/plain_sdc.tcl
	VIEW_STEP=constraints VIEW_MODE=func VIEW_SDC=$(2)/views_func.sdc VIEW_SDC_SOURCES="$$(VIEW_SDC_func_$(1))" VIEW_PLAIN_SDC=$$@ \
	  VIEW_LIB_FILES="$$(VIEW_LIB_FILES_slow)" $$(VIEW_RUN_$(1)) -log $(2)/logs/views_sdc_func.log flow/views.tcl > /dev/null

$(2)/views/$(DESIGN_NAME)_shift.sdc: $(2)/final.odb $(2)/views/$(DESIGN_NAME)_slow.spef $(2)/views_shift.sdc \
    flow/views.tcl flow/plain_sdc.tcl
	VIEW_STEP=constraints VIEW_MODE=shift VIEW_SDC=$(2)/views_shift.sdc VIEW_SDC_SOURCES="$$(VIEW_SDC_shift_$(1))" VIEW_PLAIN_SDC=$$@ \
	  VIEW_LIB_FILES="$$(VIEW_LIB_FILES_slow)" $$(VIEW_RUN_$(1)) -log $(2)/logs/views_sdc_shift.log flow/views.tcl > /dev/null

# TIMING MODELS
# One session per mode and corner, with only that corner's libraries loaded.
$(2)/views_model_func.sdc: $(2)/views/$(DESIGN_NAME).sdc
	sed -e '/^set_driving_cell/d' $$< > $$@

$(2)/views_model_shift.sdc: $(2)/views/$(DESIGN_NAME)_shift.sdc
	sed -e '/^set_driving_cell/d' $$< > $$@

$$(foreach corner,slow typ fast,$(2)/views/$(DESIGN_NAME)_$$(corner).lib): \
    $(2)/views/$(DESIGN_NAME)_%.lib: $(2)/views/$(DESIGN_NAME)_%.spef $(2)/views_model_func.sdc $(2)/final.odb flow/views.tcl \
    flow/reader_arcs.tcl scripts/model_bounds.py
	@mkdir -p $(2)/views_models
	VIEW_STEP=model VIEW_CORNER=$$* VIEW_SDC=$(2)/views_model_func.sdc VIEW_LIBRARY=$(DESIGN_NAME)_$$* \
	  VIEW_LIB=$(2)/views_models/func_$$*.lib VIEW_LIB_IDEAL=$(2)/views_models/func_$$*_ideal.lib \
	  VIEW_READER_ARCS=$(2)/views_models/func_$$*_readers.tsv \
	  VIEW_LIB_FILES="$$(VIEW_LIB_FILES_$$*)" $$(VIEW_RUN_$(1)) -log $(2)/logs/views_model_$$*.log flow/views.tcl > /dev/null
	$$(PYTHON_EXE) scripts/model_bounds.py --model $(2)/views_models/func_$$*.lib --ideal $(2)/views_models/func_$$*_ideal.lib \
	  --sdc $(2)/views_model_func.sdc --reader-arcs $(2)/views_models/func_$$*_readers.tsv --output $$@

$$(foreach corner,$(VIEW_SHIFT_CORNERS),$(2)/views/$(DESIGN_NAME)_shift_$$(corner).lib): \
    $(2)/views/$(DESIGN_NAME)_shift_%.lib: $(2)/views/$(DESIGN_NAME)_%.spef $(2)/views_model_shift.sdc $(2)/final.odb \
    flow/views.tcl flow/reader_arcs.tcl scripts/model_bounds.py
	@mkdir -p $(2)/views_models
	VIEW_STEP=model VIEW_CORNER=$$* VIEW_SDC=$(2)/views_model_shift.sdc VIEW_LIBRARY=$(DESIGN_NAME)_shift_$$* \
	  VIEW_LIB=$(2)/views_models/shift_$$*.lib VIEW_LIB_IDEAL=$(2)/views_models/shift_$$*_ideal.lib \
	  VIEW_READER_ARCS=$(2)/views_models/shift_$$*_readers.tsv \
	  VIEW_LIB_FILES="$$(VIEW_LIB_FILES_$$*)" $$(VIEW_RUN_$(1)) -log $(2)/logs/views_model_shift_$$*.log flow/views.tcl > /dev/null
	$$(PYTHON_EXE) scripts/model_bounds.py --model $(2)/views_models/shift_$$*.lib --ideal $(2)/views_models/shift_$$*_ideal.lib \
	  --sdc $(2)/views_model_shift.sdc --reader-arcs $(2)/views_models/shift_$$*_readers.tsv --output $$@

# ABSTRACT
$(2)/views/$(DESIGN_NAME).lef: $(2)/final.odb flow/views.tcl
	VIEW_STEP=abstract VIEW_LIB_FILES="$$(VIEW_LIB_FILES_slow)" \
	  $$(VIEW_RUN_$(1)) -log $(2)/logs/views_abstract.log flow/views.tcl > /dev/null

# READ-BACK
# The views are read back by OpenROAD, as the integrator's tools would read them, and the
# abstract's pins are compared with the level's pin order. Each plain SDC is read by the
# static timing analyzer on the netlist, and any warning fails it.
$(2)/reports/views_check.rpt: $$(VIEW_NAMES_$(1)) flow/views_check.tcl flow/views_sdc_check.tcl $(4)
	@mkdir -p $$(@D)
	VIEWS_DIR=$(2)/views VIEW_LIB_FILES="$$(VIEW_LIB_FILES_slow)" VIEW_PIN_ORDER=$(4) REPORT_FILE=$$@.new \
	  VIEW_MODELS="$$(notdir $$(VIEW_LIBS_$(1)))" \
	  $(OPENROAD) -exit -no_splash -no_init -threads $(PNR_THREADS) flow/views_check.tcl > $(2)/logs/views_check.log 2>&1 \
	  || { cat $$@.new; exit 1; }
	for sdc in $(DESIGN_NAME).sdc $(DESIGN_NAME)_shift.sdc; do \
	  VIEWS_DIR=$(2)/views VIEW_SDC=$(2)/views/$$$$sdc VIEW_LIB_FILES="$$(VIEW_LIB_FILES_slow)" \
	    $(STA) -no_splash -exit flow/views_sdc_check.tcl > $(2)/logs/views_sdc_$$$$sdc.log 2>&1; \
	  warnings=$$$$(grep -ci 'warning\|error' $(2)/logs/views_sdc_$$$$sdc.log); \
	  if grep -q '^SDC READ' $(2)/logs/views_sdc_$$$$sdc.log && [ "$$$$warnings" = 0 ]; then \
	    printf '%-6s %-18s %s\n' PASS plain_sdc "$$$$sdc read back with no warning: $$$$(grep '^SDC READ' $(2)/logs/views_sdc_$$$$sdc.log)" >> $$@.new; \
	  else \
	    printf '%-6s %-18s %s\n' FAIL plain_sdc "$$$$sdc: $$$$warnings warnings or errors, see $(2)/logs/views_sdc_$$$$sdc.log" >> $$@.new; \
	  fi; \
	done
	cat $$@.new
	! grep -q '^FAIL' $$@.new
	mv $$@.new $$@

# MODEL AGAINST LAYOUT
# A wrapper with one instance of the block is timed flat, with the final netlist and each
# corner's parasitics, and with the block's timing model, under the same constraints, in
# each mode and corner that has a model.
# A miss that stays stands in the list of open items as a row views/LEVEL/CLOCK with its figure.
$(2)/reports/views_compare.rpt: $$(VIEW_NAMES_$(1)) scripts/views_compare.py scripts/views_wrapper.py flow/views_compare.tcl \
    $(VIEW_PENDING)
	@mkdir -p $$(@D)
	$$(PYTHON_EXE) scripts/views_compare.py --views $(2)/views --design $(DESIGN_NAME) --work $(2)/views_compare \
	  --level $$(basename $$(notdir $(3))) --pending $(VIEW_PENDING) \
	  --sta $(STA) --jobs $(VIEW_COMPARE_JOBS) --report $$@.new \
	  --libs slow "$$(VIEW_LIB_FILES_slow)" --libs typ "$$(VIEW_LIB_FILES_typ)" --libs fast "$$(VIEW_LIB_FILES_fast)" \
	  --cell-lib slow $$(firstword $$(VIEW_LIB_FILES_slow)) --cell-lib typ $$(firstword $$(VIEW_LIB_FILES_typ)) \
	  --cell-lib fast $$(firstword $$(VIEW_LIB_FILES_fast)) $$(VIEW_COMPARE_ARGS)
	mv $$@.new $$@

# The same check on a model whose setup check of pix_valid is 20 ps faster must fail.
check-views-bad-$(1): $$(VIEW_NAMES_$(1)) scripts/views_compare.py scripts/views_bad_model.py
	@mkdir -p $(2)/views_compare_bad
	$$(PYTHON_EXE) scripts/views_bad_model.py --model $(2)/views/$(DESIGN_NAME)_slow.lib --pin pix_valid \
	  --clock pix_clk --faster 0.020 --output $(2)/views_compare_bad/$(DESIGN_NAME)_slow.lib
	if $$(PYTHON_EXE) scripts/views_compare.py --views $(2)/views --design $(DESIGN_NAME) --work $(2)/views_compare_bad \
	  --level $$(basename $$(notdir $(3))) --pending $(VIEW_PENDING) --sta $(STA) --jobs $(VIEW_COMPARE_JOBS) --report $(2)/reports/views_compare_bad.rpt \
	  --libs slow "$$(VIEW_LIB_FILES_slow)" --libs typ "$$(VIEW_LIB_FILES_typ)" --libs fast "$$(VIEW_LIB_FILES_fast)" \
	  --cell-lib slow $$(firstword $$(VIEW_LIB_FILES_slow)) --cell-lib typ $$(firstword $$(VIEW_LIB_FILES_typ)) \
	  --cell-lib fast $$(firstword $$(VIEW_LIB_FILES_fast)) --model func slow $(2)/views_compare_bad/$(DESIGN_NAME)_slow.lib; \
	then echo "check-views-bad: the check passed a model with a faster arc"; exit 1; fi
	grep 'FAIL pix_valid' $(2)/reports/views_compare_bad.rpt

# TRIAL
# The model writer's first arc points of each output that reads other outputs, beside flat
# arrivals with those outputs at their constrained load and at the top of their drivers' load
# axis (flow/views_reader_trial.tcl), at the slow corner in the functional mode.
views-reader-trial-$(1): $(2)/reports/views_reader_trial.rpt
$(2)/reports/views_reader_trial.rpt: $(2)/views/$(DESIGN_NAME)_slow.spef $(2)/views_model_func.sdc $(2)/final.odb \
    flow/views_reader_trial.tcl flow/reader_arcs.tcl
	@mkdir -p $$(@D) $(2)/views_models
	VIEW_SPEF=$(2)/views/$(DESIGN_NAME)_slow.spef VIEW_SDC=$(2)/views_model_func.sdc \
	  TRIAL_MODEL=$(2)/views_models/trial_slow.lib TRIAL_LOAD=0.3 REPORT_FILE=$$@ \
	  VIEW_LIB_FILES="$$(VIEW_LIB_FILES_slow)" $$(VIEW_RUN_$(1)) -log $(2)/logs/views_reader_trial.log \
	  flow/views_reader_trial.tcl > /dev/null
	cat $$@

# The same timing results, judged against the level's rows with each figure 5 ps lower, must fail.
check-views-rows-bad-$(1): $(2)/reports/views_compare.rpt
	grep -q '^views/$$(basename $$(notdir $(3)))/' $(VIEW_PENDING) || \
	  { echo "check-views-rows-bad: no row views/$$(basename $$(notdir $(3)))/CLOCK in $(VIEW_PENDING)"; exit 1; }
	awk '$$$$1 ~ "^views/$$(basename $$(notdir $(3)))/" { $$$$2 = sprintf("%.3f", $$$$2 - 0.005) } { print }' \
	  $(VIEW_PENDING) > $(2)/views_compare/pending_lowered
	grep '^views/$$(basename $$(notdir $(3)))/' $(2)/views_compare/pending_lowered
	if $$(PYTHON_EXE) scripts/views_compare.py --views $(2)/views --design $(DESIGN_NAME) --work $(2)/views_compare \
	  --level $$(basename $$(notdir $(3))) --pending $(2)/views_compare/pending_lowered --reuse \
	  --report $(2)/reports/views_compare_rows_bad.rpt \
	  --libs slow "$$(VIEW_LIB_FILES_slow)" --libs typ "$$(VIEW_LIB_FILES_typ)" --libs fast "$$(VIEW_LIB_FILES_fast)" \
	  --cell-lib slow $$(firstword $$(VIEW_LIB_FILES_slow)) --cell-lib typ $$(firstword $$(VIEW_LIB_FILES_typ)) \
	  --cell-lib fast $$(firstword $$(VIEW_LIB_FILES_fast)) $$(VIEW_COMPARE_ARGS); \
	then echo "check-views-rows-bad: the check passed with rows below the misses"; exit 1; fi
	grep -m 3 'is beyond the' $(2)/reports/views_compare_rows_bad.rpt
endef

STA ?= sta
VIEW_COMPARE_JOBS ?= 4
VIEW_PENDING := signoff/pending
VIEW_COMPARE_ARGS ?=

# Revision A's make builds the views of both revisions, and the grade's make its own and those
# of its ECO level.
ifeq ($(LEVEL),lgc)
$(eval $(call view_rules,reva,$(RESULTS_DIR),signoff/lgc.toml,flow/$(DESIGN_NAME)/pins_reva.txt))
$(eval $(call view_rules,revb,$(REVB_DIR),signoff/lgc_revb.toml,eco/pins_revb.txt))

views: views-reva views-revb
views-check: $(RESULTS_DIR)/reports/views_check.rpt $(REVB_DIR)/reports/views_check.rpt
check-views: check-views-reva check-views-revb
check-views-bad: check-views-bad-reva
check-views-rows-bad: check-views-rows-bad-reva
else ifeq ($(LEVEL),$(GRADE))
$(eval $(call view_rules,level,$(RESULTS_DIR),$(SIGNOFF_CONFIG),$(VIEW_PIN_ORDER)))
$(eval $(call view_rules,eco1,$(ECO1_DIR),signoff/$(ECO1).toml,$(VIEW_PIN_ORDER)))

views: views-level views-eco1
views-check: $(RESULTS_DIR)/reports/views_check.rpt $(ECO1_DIR)/reports/views_check.rpt
check-views: check-views-level check-views-eco1
check-views-bad: check-views-bad-level
check-views-rows-bad: check-views-rows-bad-level
views-reader-trial: views-reader-trial-eco1
else
$(eval $(call view_rules,level,$(RESULTS_DIR),$(SIGNOFF_CONFIG),$(VIEW_PIN_ORDER)))

views: views-level
views-check: $(RESULTS_DIR)/reports/views_check.rpt
check-views: check-views-level
check-views-bad: check-views-bad-level
check-views-rows-bad: check-views-rows-bad-level
endif
