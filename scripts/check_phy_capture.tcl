# PHY capture timing from the rx_clk port.
#
# The PHY launches rx_data with rx_clk at its own pins, so its 0.15 ns hold
# and 1.0 ns valid times count from the clock at the partition port, not from
# the clock at the capture registers. Sign-off counts port budgets from the
# mean register clock, which credits the partition's insertion to the PHY. This check
# times every rx_data input with the insertion applied to the capture clock
# only (-network_latency_included keeps it out of the launch) at both ends of
# the allowed insertion range, and fails on any negative slack.
#
# sta -no_init -exit scripts/check_phy_capture.tcl, with LIB_DIR (unpacked
# Liberty of one corner), CORNER and NETLIST in the environment. With SPEF
# set as well (a routed netlist and its parasitics), the capture clock then
# takes the insertion of the built rx_clk tree, and that figure is judged too.

set lib_dir $::env(LIB_DIR)
set corner $::env(CORNER)
set netlist $::env(NETLIST)

foreach library [lsort [glob $lib_dir/*.lib]] {
    read_liberty $library
}
read_verilog $netlist
link_design link_partition

# PHY CLOCK AND DATA
set period [expr {[info exists ::env(PHY_PERIOD_PS)] ? $::env(PHY_PERIOD_PS) : 2495}]
set uncertainty [expr {[info exists ::env(PHY_UNCERTAINTY_PS)] ? $::env(PHY_UNCERTAINTY_PS) : 74.9}]
puts "rx_clk period $period ps, setup uncertainty $uncertainty ps"
create_clock -name rx_clk -period $period [get_ports rx_clk]
set_clock_uncertainty -setup $uncertainty [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]
set_input_delay -clock rx_clk -network_latency_included -max 1000 [get_ports rx_data*]
set_input_delay -clock rx_clk -network_latency_included -min 150 [get_ports rx_data*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports rx_data*]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set failed 0
puts "corner $corner: [llength [get_ports rx_data*]] rx_data inputs"

# Insertion from none to the 350 ps limit of the rx_clk tree
foreach insertion {0 350} {
    set_clock_latency $insertion [get_clocks rx_clk]
    set setup [get_property [lindex [find_timing_paths -from [get_ports rx_data*] -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from [get_ports rx_data*] -path_delay min] 0] slack]
    puts [format "FIGURE phy_setup_slack_%s_%dps %.1f" $corner $insertion $setup]
    puts [format "FIGURE phy_hold_slack_%s_%dps %.1f" $corner $insertion $hold]
    if {$setup < 0 || $hold < 0} {
        set failed 1
    }
}

# The built tree, where the netlist is routed
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    unset_clock_latency [get_clocks rx_clk]
    set_propagated_clock [get_clocks rx_clk]
    set setup [get_property [lindex [find_timing_paths -from [get_ports rx_data*] -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from [get_ports rx_data*] -path_delay min] 0] slack]
    puts [format "FIGURE phy_setup_slack_%s_routed %.1f" $corner $setup]
    puts [format "FIGURE phy_hold_slack_%s_routed %.1f" $corner $hold]
    if {$setup < 0 || $hold < 0} {
        set failed 1
    }
}

if {$failed} {
    puts "PHY CAPTURE FAIL ($corner)"
    exit 1
}
puts "PHY CAPTURE PASS ($corner)"
