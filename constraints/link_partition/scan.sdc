# SCAN CHAINS
# A chain lies in one clock tree, and which tree is known only once the chains
# are stitched. Every scan port is therefore timed against each clock, and the
# path to the other tree is bounded as a crossing.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
foreach clock {clk_core rx_clk} {
    set scan_clock [at_mean_arrival $clock]
    set_input_delay {*}$scan_clock -add_delay -max 300 $scan_inputs
    set_input_delay {*}$scan_clock -add_delay -min 0 $scan_inputs
    set_output_delay {*}$scan_clock -add_delay -max 300 $scan_outputs
    set_output_delay {*}$scan_clock -add_delay -min -40 $scan_outputs
}
