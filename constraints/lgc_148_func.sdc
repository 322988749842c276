# Functional constraints of the 148.5 MHz grade, level lgc_148. The grade keeps the released
# constraints and changes three things: pix_clk's period, which the reset and crossing bounds
# of the released file follow; the second stepping's 3.27 ns outside the block on both pixel
# interfaces; and a slew limit on every net.
set ::lgc_pixel_period 6.734
source [file join [file dirname [info script]] lgc_func.sdc]
unset ::lgc_pixel_period

# PIXEL INPUT AND DRIVE OUTPUT
# These lines replace the maximum delays of the released file on the same clock and reference
# pin, and the minimum delays stay at 0.
set_input_delay {*}$pixel_clock -max 3.27 $pixel_inputs
set_output_delay {*}$pixel_clock -max 3.27 $drive_outputs

source [file join [file dirname [info script]] lgc_148_slew.sdc]
