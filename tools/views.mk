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

.PHONY: views views-check views-reva views-revb

# RULES FOR ONE REVISION
# $(1) revision, $(2) folder of its final database, $(3) functional SDC, $(4) pin order
define view_rules
VIEWS_DIR_$(1)  := $(2)/views
VIEW_NAMES_$(1) := $$(addprefix $(2)/views/$(DESIGN_NAME), .gds .lef .v .sdc \
                     $$(foreach corner,slow typ fast,_$$(corner).lib _$$(corner).spef))
VIEW_RUN_$(1)    = RESULTS_DIR=$(abspath $(2)) VIEWS_DIR=$(2)/views $(PNR) -exit -no_splash -threads $(PNR_THREADS)

views-$(1): $$(VIEW_NAMES_$(1)) $(2)/reports/views_check.rpt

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
# A revision's SDC may source the functional file beside it. The views need one file, so
# that line is replaced by the file's text.
$(2)/views_func.sdc: $(3) $(FUNC_SDC)
	@mkdir -p $$(@D)
	awk '/^source \[file join \[file dirname \[info script\]\] [^ ]+\]$$$$/ { \
	       file = "constraints/" substr($$$$NF, 1, length($$$$NF) - 1); \
	       while ((getline line < file) > 0) print line; next } { print }' $$< > $$@

# TIMING MODELS
# One session per corner, with only that corner's libraries loaded.
$(2)/views_model.sdc: $(2)/views_func.sdc
	sed -e '/^[[:space:]]*set_driving_cell/d' $$< > $$@

$(2)/views/$(DESIGN_NAME)_%.lib: $(2)/views/$(DESIGN_NAME)_%.spef $(2)/views_model.sdc $(2)/final.odb flow/views.tcl
	VIEW_STEP=model VIEW_CORNER=$$* VIEW_SDC=$(2)/views_model.sdc VIEW_LIB_FILES="$$(VIEW_LIB_FILES_$$*)" \
	  $$(VIEW_RUN_$(1)) -log $(2)/logs/views_model_$$*.log flow/views.tcl > /dev/null

# ABSTRACT AND CONSTRAINTS
$(2)/views/$(DESIGN_NAME).lef $(2)/views/$(DESIGN_NAME).sdc &: $(2)/final.odb \
    $(2)/views/$(DESIGN_NAME)_slow.spef $(2)/views_func.sdc flow/views.tcl
	VIEW_STEP=abstract VIEW_SDC=$(abspath $(2))/views_func.sdc VIEW_LIB_FILES="$$(VIEW_LIB_FILES_slow)" \
	  $$(VIEW_RUN_$(1)) -log $(2)/logs/views_abstract.log flow/views.tcl > /dev/null

# READ-BACK
# The views are read back by OpenROAD, as the integrator's tools would read them, and the
# abstract's pins are compared with the revision's pin order.
$(2)/reports/views_check.rpt: $$(VIEW_NAMES_$(1)) flow/views_check.tcl $(4)
	@mkdir -p $$(@D)
	VIEWS_DIR=$(2)/views VIEW_LIB_FILES="$$(VIEW_LIB_FILES_slow)" VIEW_PIN_ORDER=$(4) REPORT_FILE=$$@.new \
	  $(OPENROAD) -exit -no_splash -no_init -threads $(PNR_THREADS) flow/views_check.tcl > $(2)/logs/views_check.log 2>&1
	mv $$@.new $$@
endef

# Revision A's make builds the views of both revisions, and the grade's make its own and those
# of its ECO level.
ifeq ($(LEVEL),lgc)
$(eval $(call view_rules,reva,$(RESULTS_DIR),constraints/$(DESIGN_NAME)_func.sdc,flow/$(DESIGN_NAME)/pins_reva.txt))
$(eval $(call view_rules,revb,$(REVB_DIR),constraints/$(DESIGN_NAME)_revb_func.sdc,eco/pins_revb.txt))

views: views-reva views-revb
views-check: $(RESULTS_DIR)/reports/views_check.rpt $(REVB_DIR)/reports/views_check.rpt
else ifeq ($(LEVEL),$(GRADE))
$(eval $(call view_rules,level,$(RESULTS_DIR),$(firstword $(FUNC_SDC)),$(VIEW_PIN_ORDER)))
$(eval $(call view_rules,eco1,$(ECO1_DIR),$(firstword $(FUNC_SDC)),$(VIEW_PIN_ORDER)))

views: views-level views-eco1
views-check: $(RESULTS_DIR)/reports/views_check.rpt $(ECO1_DIR)/reports/views_check.rpt
else
$(eval $(call view_rules,level,$(RESULTS_DIR),$(firstword $(FUNC_SDC)),$(VIEW_PIN_ORDER)))

views: views-level
views-check: $(RESULTS_DIR)/reports/views_check.rpt
endif
