# CLOCK DOMAIN CROSSINGS
# rx_clk has no phase relation to clk_core. Gray pointers, levels and held
# data pass two synchronizer flops, so the paths are bounded to one core period.
set_max_delay 831.6 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core]
# Asynchronous crossing, sampled by the synchronizer, so hold is cut.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]

# The read pointer, realignment request and PRBS mode cross back in two flops,
# so these paths are bounded to one core period too.
set_max_delay 831.6 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]
# Asynchronous crossing, sampled by the synchronizer, so hold is cut.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]
