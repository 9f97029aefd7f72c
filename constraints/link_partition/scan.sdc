# SCAN CHAINS
# Each bit is timed against the clock of the chain it carries, in the order
# that the layout stitches them: three clk_core chains on bits 0 to 2, then
# seven rx_clk chains on bits 3 to 9.
proc scan_budget {clock first last} {
    set inputs {}
    set outputs {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend inputs {*}[get_ports "scan_in\[$bit\]"]
        lappend outputs {*}[get_ports "scan_out\[$bit\]"]
    }
    set scan_clock [at_mean_arrival $clock]
    set_input_delay {*}$scan_clock -max 300 $inputs
    set_input_delay {*}$scan_clock -min 0 $inputs
    set_output_delay {*}$scan_clock -max 300 $outputs
    set_output_delay {*}$scan_clock -min -40 $outputs
}

scan_budget clk_core 0 2
scan_budget rx_clk 3 9
