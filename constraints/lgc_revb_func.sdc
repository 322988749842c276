source [file join [file dirname [info script]] lgc_func.sdc]

# PIXEL INPUT AND DRIVE OUTPUT
# In revision B the top level takes 3.27 ns of the cycle outside the block on both pixel
# interfaces. These lines replace the maximum delays of the functional file on the same
# clock and reference pin, and the minimum delays stay at 0.
set_input_delay {*}$pixel_clock -max 3.27 $pixel_inputs
set_output_delay {*}$pixel_clock -max 3.27 $drive_outputs
