VIEWS_DIR   ?= $(RESULTS_DIR)/views
VIEW_NAMES  := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME), .gds .lef .v .sdc \
                 $(foreach corner,slow typ fast,_$(corner).lib _$(corner).spef))
VIEW_MODEL_SDC := $(RESULTS_DIR)/views_model.sdc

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

VIEW_RUN = VIEWS_DIR=$(VIEWS_DIR) $(PNR) -exit -no_splash -threads $(PNR_THREADS)

.PHONY: views views-check

views: $(VIEW_NAMES) $(REPORTS_DIR)/views_check.rpt
views-check: $(REPORTS_DIR)/views_check.rpt

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(RESULTS_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
$(VIEWS_DIR)/$(DESIGN_NAME)_typ.spef: $(RESULTS_DIR)/final.odb flow/views.tcl
	@mkdir -p $(@D)
	VIEW_STEP=parasitics VIEW_SPEF=$@ VIEW_LIB_FILES="$(VIEW_LIB_FILES_typ)" \
	  $(VIEW_RUN) -log $(LOG_DIR)/views_parasitics.log flow/views.tcl > /dev/null

$(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef $(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef: \
    $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(VIEWS_DIR)/$(DESIGN_NAME)_typ.spef scripts/scale_spef.py
	$(PYTHON_EXE) scripts/scale_spef.py --input $< --output $@ --capacitance-scale $(VIEW_CAPACITANCE_$*)

# TIMING MODELS
$(VIEW_MODEL_SDC): constraints/$(DESIGN_NAME)_func.sdc
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(VIEW_MODEL_SDC) $(RESULTS_DIR)/final.odb flow/views.tcl
	VIEW_STEP=model VIEW_CORNER=$* VIEW_SDC=$(VIEW_MODEL_SDC) VIEW_LIB_FILES="$(VIEW_LIB_FILES_$*)" \
	  $(VIEW_RUN) -log $(LOG_DIR)/views_model_$*.log flow/views.tcl > /dev/null

# ABSTRACT AND CONSTRAINTS
$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).sdc &: $(RESULTS_DIR)/final.odb \
    $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef constraints/$(DESIGN_NAME)_func.sdc flow/views.tcl
	VIEW_STEP=abstract VIEW_SDC=$(CURDIR)/constraints/$(DESIGN_NAME)_func.sdc VIEW_LIB_FILES="$(VIEW_LIB_FILES_slow)" \
	  $(VIEW_RUN) -log $(LOG_DIR)/views_abstract.log flow/views.tcl > /dev/null

# READ-BACK
# The views are read back by OpenROAD, as the integrator's tools would read them.
$(REPORTS_DIR)/views_check.rpt: $(VIEW_NAMES) flow/views_check.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEW_LIB_FILES="$(VIEW_LIB_FILES_slow)" REPORT_FILE=$@.new \
	  $(OPENROAD) -exit -no_splash -no_init -threads $(PNR_THREADS) flow/views_check.tcl > $(LOG_DIR)/views_check.log 2>&1
	mv $@.new $@
