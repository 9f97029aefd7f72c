# ASYNCHRONOUS RESETS
# The zero input delays only mark the ports as timed. Their paths are set by
# the bound below.
set_input_delay 0 -clock clk_core [get_ports core_rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
foreach quad {0 1 2 3} {
    set_input_delay 0 -clock rx_clk_$quad [get_ports rx_rst_n_$quad]
}

set reset_ports [get_ports {core_rst_n hresetn rx_rst_n_*}]

# A reset port is asserted asynchronously and released through a reset
# synchronizer, so its paths are bounded to one core period.
set_max_delay 831.6 -ignore_clock_latency -from $reset_ports
# Release is taken by the synchronizer's own two stages, so hold is cut.
set_false_path -hold -from $reset_ports
