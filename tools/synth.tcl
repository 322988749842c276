# ARGUMENTS
set root [file normalize [expr {[llength $argv] > 0 ? [lindex $argv 0] : "."}]]
set out [file normalize [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/lgc/synth"}]]
set sdc [file normalize [expr {[llength $argv] > 2 ? [lindex $argv 2] : "constraints/lgc_func.sdc"}]]
file mkdir $out

set_thread_count 8

# LIBRARIES
# The standard cells come first, since the first library sets the units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$corner.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# The kit's flow bars these cells. The RTL instantiates the gating cell sg13g2_slgcp_1 itself,
# which the Liberty marks dont_use.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their RTL names and are never merged or inverted, so that equivalence and
# the sign-off crossing list can name them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
set files {}
set list [open $root/rtl/lgc.f]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend files $root/$line
}
close $list
read_rtl -top lgc {*}$files
link_design lgc

# Clock gates stay even where their enable is constant.
set_dont_touch [get_cells -hierarchical *gate.gate]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages

# REPORTS
report_results
report_cell_usage -flat
report_design_area
foreach clock {pix_clk apb_clk} {
    puts "worst setup slack to $clock"
    report_checks -to [get_clocks $clock] -path_count 1 -format end
}
report_checks -path_count 1 -group_path_count 3 -format full

write_netlist $out/lgc.v
write_cell_counts -netlist $out/lgc.v -top lgc \
    -macro_lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$corner.lib $out/lgc.counts
