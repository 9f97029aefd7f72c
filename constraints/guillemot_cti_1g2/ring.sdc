# RING READ PORT
# The cluster finder keeps 0.4 ns for its own side of ring_ready and holds its
# inputs for 30 ps. At 831.6 ps that leaves ring_ready arriving at 432 ps.
set ring_clock [at_mean_arrival clk_core]
set ring_outputs [get_ports {ring_valid ring_data* ring_step* ring_half ring_last ring_crossing*}]

set_output_delay {*}$ring_clock -max 400 $ring_outputs
set_output_delay {*}$ring_clock -min -30 $ring_outputs
set_input_delay {*}$ring_clock -max 432 [get_ports ring_ready]
set_input_delay {*}$ring_clock -min 30 [get_ports ring_ready]
