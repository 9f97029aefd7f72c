# CORE CLOCK
create_clock -name clk_core -period 831.6 [get_ports clk_core]
set_clock_uncertainty -setup 25.0 [get_clocks clk_core]

# RECOVERED LINK CLOCKS
foreach quad {0 1 2 3} {
    create_clock -name rx_clk_$quad -period 2328.7 [get_ports rx_clk_$quad]
    set_clock_uncertainty -setup 69.9 [get_clocks rx_clk_$quad]
}

# AHB CLOCK
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]

set_clock_uncertainty -hold 8 [all_clocks]
