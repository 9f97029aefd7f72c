# CROSSING STROBE
set strobe_clock [at_mean_arrival clk_core]
set_input_delay {*}$strobe_clock -max 360 [get_ports crossing_zero]
set_input_delay {*}$strobe_clock -min 50 [get_ports crossing_zero]
