export DESIGN_NAME    ?= lgc
export PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export FLOW_DIR       := $(CURDIR)/flow
export RESULTS_DIR    ?= $(CURDIR)/build/$(LEVEL)
export REPORTS_DIR    ?= $(RESULTS_DIR)/reports
export LOG_DIR        ?= $(RESULTS_DIR)/logs
export NETLIST        ?= $(RESULTS_DIR)/synth/$(DESIGN_NAME).v
export SDC_FILE       ?= $(CURDIR)/constraints/$(DESIGN_NAME)_flow.sdc
# The functional constraints that the flow's file reads, and the clock trunk script.
export FUNC_SDC       ?= constraints/$(DESIGN_NAME)_func.sdc
export CLOCK_TCL      ?= $(CURDIR)/flow/$(DESIGN_NAME)/clock.tcl

export COEF_SRAM      := RM_IHPSG13_1P_256x64_c2_bm_bist
export INTERP_SRAM    := RM_IHPSG13_1P_256x48_c2_bm_bist
export TECH_LEF       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF         := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/$(COEF_SRAM).lef $(PLATFORM_DIR)/lef/$(INTERP_SRAM).lef
# The SRAM timing views come from the kit. The platform's copies give the read data's
# capacitance limit in farads, which the timer takes as no load at all.
export SRAM_LIB_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export LIB_FILES      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_LIB_DIR)/$(COEF_SRAM)_slow_1p08V_125C.lib \
                         $(SRAM_LIB_DIR)/$(INTERP_SRAM)_slow_1p08V_125C.lib
export SET_RC_TCL     := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES      := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
# Sign-off extracts with the kit's nominal rules and scales the capacitance to 1.12 at the
# slow corner and 0.88 at the fast one. The flow extracts each corner with a copy of the
# rules scaled the same way.
export RC_SCALE_SLOW  := 1.12
export RC_SCALE_FAST  := 0.88
export TRACKS_TCL     := $(CURDIR)/flow/tracks.tcl
export PLACE_SITE     := CoreSite
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5

# FLOORPLAN
export CORE_UTILIZATION   := 0.56
export CORE_MARGIN_X      := 10.08
export CORE_MARGIN_Y      := 11.34
export GAP_COLUMN_WIDTH   := 200
export INTERP_BACK_TO_BACK := 20
export MACRO_HALO         := 10
export PIN_ORDER          := $(CURDIR)/flow/$(DESIGN_NAME)/pins_reva.txt
export IO_PLACER_H        := Metal3
export IO_PLACER_V        := Metal2
export SCAN_ENABLE_PORT   := scan_en

# POWER GRID
export PDN_TCL              := $(CURDIR)/flow/pdn.tcl
export PDN_STRAP_WIDTH      := 4.0
export PDN_STRAP_SPACING    := 21.2
export PDN_STRAP_PITCH      := 50.4
export PDN_STRAP_OFFSET     := 10.0
export PDN_SRAM_STRAP_WIDTH := 2.0
export PDN_SRAM_STRAP_SPACING := 5.0
export PDN_SRAM_STRAP_PITCH := 14.0
export PDN_SRAM_STRAP_OFFSET := 4.0

# PLACEMENT
export SCAN_IN_PORT          := scan_in
export SCAN_OUT_PORT         := scan_out
export SCAN_CHAINS_PER_CLOCK := pix_clk 7 apb_clk 1
export SCAN_BANDS            := 24
export PLACE_DENSITY         := 0.65
export OPEN_AREA_DENSITY     := 0.12
export IMAGE_RESOLUTION    := 4
export REPORT_PATH_COUNT    := 10
export SETUP_SLACK_MARGIN   := 0.0

# CLOCK TREE AND REPAIR
export TIMING_CORNERS := slow fast
export SLOW_LIB_FILES := $(LIB_FILES)
export FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM_LIB_DIR)/$(COEF_SRAM)_fast_1p32V_m55C.lib \
                         $(SRAM_LIB_DIR)/$(INTERP_SRAM)_fast_1p32V_m55C.lib
export CLOCK_GATE_CELL   := sg13g2_slgcp_1
export TRUNK_BUFFER      := sg13g2_buf_16
export TRUNK_PITCH       := 150
export CTS_BUFFERS       := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE  := 8
export CTS_CLUSTER_DIAMETER := 80
export CTS_MAX_SKEW      := 0.15
export CTS_MAX_SLEW      := 0.12
export HOLD_SLACK_MARGIN := 0.1

# ROUTING
export GRT_ADJUST_METAL2 := 0.65
export GRT_ADJUST_METAL2_OPEN := 0.1
export GRT_ADJUST_METAL3 := 0.5
export GRT_ADJUST_UPPER  := 0.15
export ANTENNA_CELL      := sg13g2_antennanp
export ANTENNA_MARGIN    := 10
export DETAILED_ROUTE_ITERATIONS := 64
export ROUTED_SETUP_MARGIN := 0.05
export ROUTED_LIMIT_MARGIN := 5

# FINAL
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export CELL_GDS   := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export SRAM_GDS   := $(PLATFORM_DIR)/gds/$(COEF_SRAM).gds $(PLATFORM_DIR)/gds/$(INTERP_SRAM).gds
export LAYER_MAP  := $(PLATFORM_DIR)/sg13g2.map
