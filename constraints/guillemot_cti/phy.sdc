# PHY QUADS
foreach quad {0 1 2 3} {
    set phy_clock [at_mean_arrival rx_clk_$quad]
    set_input_delay {*}$phy_clock -max 1000 [get_ports rx_data_${quad}*]
    set_input_delay {*}$phy_clock -min 150 [get_ports rx_data_${quad}*]
}
