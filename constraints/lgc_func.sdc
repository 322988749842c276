# CLOCKS
# pix_clk runs at 137.5 MHz unless a level's own file sets ::lgc_pixel_period before it reads
# this one, as the 148.5 MHz grade does. The bounds below follow the periods set here.
set pixel_period [expr {[info exists ::lgc_pixel_period] ? $::lgc_pixel_period : 7.272}]
set apb_period 20.0
create_clock -name pix_clk -period $pixel_period [get_ports pix_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST PINS
# The physical flow sets lgc_scan_free to 1 and leaves both pins free, so that its repair
# also sees the shift and capture paths. Sign-off and synthesis hold them as below.
if {![info exists ::lgc_scan_free] || !$::lgc_scan_free} {
    # Functional operation: shift disabled, clock gates and SRAM enables follow their logic.
    set_case_analysis 0 [get_ports scan_en]
    # Functional operation: reset synchronizers in the path.
    set_case_analysis 0 [get_ports scan_mode]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# PIXEL INPUT AND DRIVE OUTPUT
set pixel_clock [at_mean_arrival pix_clk]
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_line_start pix_frame_start}]
set drive_outputs [get_ports {drv_data[*] drv_valid drv_line_start drv_frame_start}]

set_input_delay {*}$pixel_clock -max 2.55 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_clock -max 2.55 $drive_outputs
set_output_delay {*}$pixel_clock -min 0.0 $drive_outputs

# APB PORT
set apb_clock [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# SCAN PORTS
# Chains 0 to 6 shift on pix_clk and chain 7 on apb_clk. scan_en and scan_mode reach
# registers of both clocks.
set pixel_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_pins [get_ports {scan_en scan_mode}]

set_input_delay {*}$pixel_clock -max 2.55 $pixel_scan_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_scan_inputs
set_output_delay {*}$pixel_clock -max 2.55 $pixel_scan_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_scan_outputs
set_input_delay {*}$apb_clock -max 2.55 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 2.55 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

set_input_delay {*}$pixel_clock -max 2.55 $test_pins
set_input_delay {*}$pixel_clock -min 0.0 $test_pins
set_input_delay {*}$apb_clock -max 2.55 -add_delay $test_pins
set_input_delay {*}$apb_clock -min 0.0 -add_delay $test_pins

# RESET PINS
# Each reset gets the budget of its own interface, so that no input is left without a delay.
set_input_delay {*}$pixel_clock -max 2.55 [get_ports pix_rst_n]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports pix_rst_n]
set_input_delay {*}$apb_clock -max 9.0 [get_ports apb_rst_n]
set_input_delay {*}$apb_clock -min 0.0 [get_ports apb_rst_n]

# Both resets are asserted asynchronously and released through synchronizers, so their
# recovery to the first stages is not a clocked path. Each is bounded by one period of its own
# clock from the port to the registers instead, and hold and removal are not checked because
# the synchronizers absorb any arrival time. A reset reaches an output port only through the
# scan bypass, and that path keeps the ordinary budget of the port's clock.
set_max_delay $pixel_period -ignore_clock_latency -from [get_ports pix_rst_n] -to [all_registers]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n] -to [all_registers]
set_false_path -hold -from [get_ports {pix_rst_n apb_rst_n}] -to [all_registers]

# CLOCK CROSSINGS
# Toggles, levels and held words cross between the registers of the two asynchronous
# clocks. Each such path is bounded by one pix_clk period, so the skew between any two
# crossing bits (the acknowledge against the pixel reset status, or held data against its
# request) stays below one period of either receiving clock. Hold is not checked because
# the synchronizers and the held-data handshake tolerate any arrival time. The bounds name
# registers at both ends, so that ports with a delay on both clocks are not caught.
set apb_registers [all_registers -clock apb_clk]
set pixel_registers [all_registers -clock pix_clk]
set_max_delay $pixel_period -ignore_clock_latency -from $apb_registers -to $pixel_registers
set_false_path -hold -from $apb_registers -to $pixel_registers
set_max_delay $pixel_period -ignore_clock_latency -from $pixel_registers -to $apb_registers
set_false_path -hold -from $pixel_registers -to $apb_registers

# TEST PINS IN THE LAYOUT FLOW
if {[info exists ::lgc_scan_free] && $::lgc_scan_free} {
    # scan_en and scan_mode carry a delay on each clock, so that the registers and ports of
    # each clock time them against their own clock. A delay on one clock paired with an
    # endpoint of the other clock is no path that the tester drives, so those pairs are false.
    set_false_path -from [get_clocks pix_clk] -through $test_pins -to [get_clocks apb_clk]
    set_false_path -from [get_clocks apb_clk] -through $test_pins -to [get_clocks pix_clk]
}
