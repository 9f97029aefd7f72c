# SCAN CHAINS
# Bits 10p to 10p+9 are the chains of partition p and bits 40 to 59 the top's
# own. Each bit is timed against the clock of the chain it carries, in the
# order that the layout stitches them: in a partition three clk_core chains
# and then seven rx_clk chains, at the top nineteen clk_core chains and then
# the hclk chain.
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

foreach partition {0 1 2 3} {
    set first [expr {10 * $partition}]
    scan_budget clk_core $first [expr {$first + 2}]
    scan_budget rx_clk_$partition [expr {$first + 3}] [expr {$first + 9}]
}
scan_budget clk_core 40 58
scan_budget hclk 59 59
