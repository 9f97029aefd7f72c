# CLOCK DOMAIN CROSSINGS
# The register handshake crosses between hclk and clk_core as levels behind
# two synchronizer flops, with address and data held, so its paths are
# bounded to one core period.
set_max_delay 831.6 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# Asynchronous crossing, sampled by the synchronizer, so hold is cut.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# The acknowledge and read data return the same way.
set_max_delay 831.6 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Asynchronous crossing, sampled by the synchronizer, so hold is cut.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# Inside each partition the rx_clk_N and clk_core trees meet only behind
# synchronizers. These paths are bounded to one core period.
foreach quad {0 1 2 3} {
    # Asynchronous crossing into the core clock, bounded to one core period.
    set_max_delay 831.6 -ignore_clock_latency -from [get_clocks rx_clk_$quad] -to [get_clocks clk_core]
    # Asynchronous crossing, sampled by the synchronizer, so hold is cut.
    set_false_path -hold -from [get_clocks rx_clk_$quad] -to [get_clocks clk_core]
    # Asynchronous crossing into the link clock, bounded to one core period.
    set_max_delay 831.6 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk_$quad]
    # Asynchronous crossing, sampled by the synchronizer, so hold is cut.
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk_$quad]
}
