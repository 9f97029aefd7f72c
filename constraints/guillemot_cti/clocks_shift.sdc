# TEST CLOCK
# The tester drives one 200 MHz clock into every clock port. Each port keeps
# its functional name, so the clock trees and their crossings stay apart.
create_clock -name clk_core -period 5000 [get_ports clk_core]
foreach quad {0 1 2 3} {
    create_clock -name rx_clk_$quad -period 5000 [get_ports rx_clk_$quad]
}
create_clock -name hclk -period 5000 [get_ports hclk]

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
