# CORE CLOCK
create_clock -name clk_core -period 831.6 [get_ports clk_core]
set_clock_uncertainty -setup 25.0 [get_clocks clk_core]

# RECOVERED LINK CLOCK
create_clock -name rx_clk -period 2328.7 [get_ports rx_clk]
set_clock_uncertainty -setup 69.9 [get_clocks rx_clk]

set_clock_uncertainty -hold 8 [all_clocks]
