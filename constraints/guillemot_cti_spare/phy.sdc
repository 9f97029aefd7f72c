# PHY QUADS
# The PHY launches rx_data with rx_clk at its own pins, so its budget counts
# from the clock at the port and not from the registers. The rx_clk trees
# then count for setup and against hold at the falling-edge capture flops.
foreach quad {0 1 2 3} {
    set_input_delay -clock rx_clk_$quad -max 1000 [get_ports rx_data_${quad}*]
    set_input_delay -clock rx_clk_$quad -min 150 [get_ports rx_data_${quad}*]
}
