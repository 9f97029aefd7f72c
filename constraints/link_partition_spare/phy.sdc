# PHY QUAD
# The PHY launches rx_data with rx_clk at its own pins, so its budget counts
# from the clock at the port and not from the registers. The rx_clk tree then
# counts for setup and against hold at the falling-edge capture flops.
set_input_delay -clock rx_clk -max 1000 [get_ports rx_data*]
set_input_delay -clock rx_clk -min 150 [get_ports rx_data*]
