source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# DENSITY LIMITS
# Cells are held to the lane channels by partial blockages over the center
# bands, the gap column and the east corridor. The placer counts a blockage's
# blocked share against its target density, so an open area that may fill to
# OPEN_AREA_DENSITY gets a blockage of 1 - PLACE_DENSITY + OPEN_AREA_DENSITY.
set coef_boxes {}
set interp_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$master eq $::env(COEF_SRAM)} {
    lappend coef_boxes $corners
  } elseif {$master eq $::env(INTERP_SRAM)} {
    lappend interp_boxes $corners
  }
}
set coef_boxes [lsort -integer -index 1 $coef_boxes]
set interp_boxes [lsort -integer -index 1 $interp_boxes]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
lassign [lindex $coef_boxes 1] coef_left - coef_right coef_center_bottom
lassign [lindex $coef_boxes 2] - coef_center_top
lassign [lindex $interp_boxes 2] interp_left - interp_right interp_center_bottom
lassign [lindex $interp_boxes 3] - interp_center_top

set open_areas [list \
  [list $coef_left [expr {$coef_center_bottom + $halo}] [expr {$coef_right + $halo}] [expr {$coef_center_top - $halo}]] \
  [list [expr {$coef_right + $halo}] [$core yMin] [expr {$interp_left - $halo}] [$core yMax]] \
  [list [expr {$interp_left - $halo}] [expr {$interp_center_bottom + $halo}] [expr {$interp_right + $halo}] [expr {$interp_center_top - $halo}]] \
  [list [expr {$interp_right + $halo}] [$core yMin] [$core xMax] [$core yMax]]]
set blocked_pct [expr {100.0 * (1.0 - $::env(PLACE_DENSITY) + $::env(OPEN_AREA_DENSITY))}]
set blockages {}
foreach area $open_areas {
  set blockage [odb::dbBlockage_create $block {*}$area]
  $blockage setMaxDensity $blocked_pct
  lappend blockages $blockage
}

# FIRST PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -skip_routability

# SPARE FLOPS
set spare_field [expr {[info exists ::env(SPARE_FIELD)] && $::env(SPARE_FIELD) ne ""}]
if {$spare_field} {
  source $::env(FLOW_DIR)/spares.tcl
  create_spare_flops
}

# SCAN CHAINS
stitch_scan_chains $::env(REPORTS_DIR)/scan_chains.rpt

# FINAL GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -incremental

# Legalization takes partial blockages as hard ones, so they end here.
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

write_stage 2_place_global
