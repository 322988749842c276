# CLOCKS
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]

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
# Scan shift: every clock gate open, every SRAM disabled, flops on their scan inputs.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: reset synchronizers bypassed, so the tester holds the resets directly.
set_case_analysis 1 [get_ports scan_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# PIXEL INPUT AND DRIVE OUTPUT
set pixel_clock [at_mean_arrival pix_clk]
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_line_start pix_frame_start}]
set drive_outputs [get_ports {drv_data[*] drv_valid drv_line_start drv_frame_start}]

set_input_delay {*}$pixel_clock -max 10.0 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_clock -max 10.0 $drive_outputs
set_output_delay {*}$pixel_clock -min 0.0 $drive_outputs

# APB PORT
set apb_clock [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# SCAN PORTS
# Chains 0 to 6 shift on pix_clk and chain 7 on apb_clk.
set pixel_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$pixel_clock -max 10.0 $pixel_scan_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_scan_inputs
set_output_delay {*}$pixel_clock -max 10.0 $pixel_scan_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_scan_outputs
set_input_delay {*}$apb_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# RESET PINS
set_input_delay {*}$pixel_clock -max 10.0 [get_ports pix_rst_n]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports pix_rst_n]
set_input_delay {*}$apb_clock -max 10.0 [get_ports apb_rst_n]
set_input_delay {*}$apb_clock -min 0.0 [get_ports apb_rst_n]

# With the synchronizers bypassed each reset reaches every register clear of its clock. The
# tester changes the resets only while the clocks stand still, so each gets a bound of 20 ns
# from the port to the registers in place of a recovery check, and no removal check. The
# paths on to the output ports keep the ordinary budget of the port's clock.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {pix_rst_n apb_rst_n}] -to [all_registers]
set_false_path -hold -from [get_ports {pix_rst_n apb_rst_n}] -to [all_registers]

# CLOCK CROSSINGS
# The functional crossings are still timed in this mode, so the paths between the
# registers of the two clocks keep their bound of one pix_clk period. Hold is not checked
# because the synchronizers and the held-data handshake tolerate any arrival time.
set apb_registers [all_registers -clock apb_clk]
set pixel_registers [all_registers -clock pix_clk]
set_max_delay 7.272 -ignore_clock_latency -from $apb_registers -to $pixel_registers
set_false_path -hold -from $apb_registers -to $pixel_registers
set_max_delay 7.272 -ignore_clock_latency -from $pixel_registers -to $apb_registers
set_false_path -hold -from $pixel_registers -to $apb_registers
