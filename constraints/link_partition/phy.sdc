# PHY QUAD
# The top puts one port buffer on both rx_clk_N and rx_data_N ahead of the
# partition pins, so the PHY budget is passed on unchanged.
set phy_clock [at_mean_arrival rx_clk]
set_input_delay {*}$phy_clock -max 1000 [get_ports rx_data*]
set_input_delay {*}$phy_clock -min 150 [get_ports rx_data*]
