# ARGUMENTS
# The module, its instances in the block, the output folder and the constraints, then the
# modules below it that stay boxes because they have rows of their own.
lassign $argv top instances out sdc
set boxes [lrange $argv 4 end]
set out [file normalize $out]
file mkdir $out

set_thread_count 8

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$corner.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set gate_cell sg13g2_slgcp_1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
unset_dont_use $gate_cell
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
set files {}
set list [open rtl/lgc.f]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend files $line
}
close $list

set box_options {}
foreach module $boxes {
    lappend box_options -blackbox $module
}
read_rtl -top $top {*}$box_options {*}$files
link_design $top

set gates [get_cells -quiet -hierarchical *gate.gate]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize

# REPORTS
report_results
report_cell_usage -flat
write_netlist $out/$top.v

# COUNTS
# The SRAMs and the boxes are macros to the queries and are left out, so every figure is
# standard cells alone.
set cells 0
set registers 0
set clock_gates 0
set buffers 0
set area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell ref_name] eq $gate_cell} {
        incr clock_gates
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    }
}
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        incr registers
    }
}

set row [open $out/$top.row w]
puts $row [format "%s %d %d %d %d %d %.1f" $top $instances $cells $registers $clock_gates $buffers $area]
close $row
