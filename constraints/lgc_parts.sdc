# CLOCKS
# A module synthesized alone has one clock input, clk. The APB slave runs on apb_clk and every
# other module on pix_clk. A module without clk is timed against a virtual pix_clk.
if {[get_name [current_design]] eq "lgc_apb_slave"} {
    set part_clock apb_clk
    set part_period 20.0
} else {
    set part_clock pix_clk
    set part_period 7.272
}

set clock_ports [get_ports -quiet clk]
if {[llength $clock_ports] > 0} {
    create_clock -name $part_clock -period $part_period $clock_ports
} else {
    create_clock -name $part_clock -period $part_period
}

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST PINS
set scan_ports [get_ports -quiet scan_en]
if {[llength $scan_ports] > 0} {
    set_case_analysis 0 $scan_ports
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# MODULE PORTS
# Inside the block a module port meets a register or a short select, so each port is given
# the whole period of its clock here. The block's own budgets apply only to the flat build.
set_input_delay 0.0 -clock $part_clock [all_inputs -no_clocks]
set_output_delay 0.0 -clock $part_clock [all_outputs]
