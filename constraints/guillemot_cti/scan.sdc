# SCAN CHAINS
# Bits 10p to 10p+9 are the chains of partition p and bits 40 to 59 the
# top's own. A chain lies in one clock tree, which is known only once the chains are
# stitched, so each bit is timed against every tree that it may enter and the
# path to the other tree is bounded as a crossing.
proc scan_budget {clocks first last} {
    set inputs {}
    set outputs {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend inputs {*}[get_ports "scan_in\[$bit\]"]
        lappend outputs {*}[get_ports "scan_out\[$bit\]"]
    }
    foreach clock $clocks {
        set scan_clock [at_mean_arrival $clock]
        set_input_delay {*}$scan_clock -add_delay -max 300 $inputs
        set_input_delay {*}$scan_clock -add_delay -min 0 $inputs
        set_output_delay {*}$scan_clock -add_delay -max 300 $outputs
        set_output_delay {*}$scan_clock -add_delay -min -40 $outputs
    }
}

foreach partition {0 1 2 3} {
    scan_budget [list clk_core rx_clk_$partition] [expr {10 * $partition}] [expr {10 * $partition + 9}]
}
scan_budget {clk_core hclk} 40 59
