# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {^.*$} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {^.*$} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {^.*$} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# top level, which drops onto these straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) \
  -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET) -spacing $::env(PDN_STRAP_SPACING)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 stripes. Metal5 straps
# across each SRAM cross all of them and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells "$::env(COEF_SRAM) $::env(INTERP_SRAM)" \
  -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_STRAP_WIDTH) \
  -pitch $::env(PDN_SRAM_STRAP_PITCH) -offset $::env(PDN_SRAM_STRAP_OFFSET) -spacing $::env(PDN_SRAM_STRAP_SPACING)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
