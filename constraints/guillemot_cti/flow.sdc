set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_func.sdc
source $sdc_dir/port_drive.sdc
source $sdc_dir/derates.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source $sdc_dir/phy.sdc
source $sdc_dir/ring.sdc
source $sdc_dir/ahb.sdc
source $sdc_dir/strobe.sdc
source $sdc_dir/scan.sdc

# TEST PINS
# The layout leaves scan_en and test_mode free, so that the shift paths get
# hold repair and scan_en gets a buffer tree. Both pins are static while the
# clocks run, so they arrive with the clock edge of every tree.
set test_pins [get_ports {scan_en test_mode}]
foreach clock {clk_core hclk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3} {
    set test_clock [at_mean_arrival $clock]
    set_input_delay {*}$test_clock -add_delay 0 $test_pins
}

# EXCEPTIONS
source $sdc_dir/resets.sdc
source $sdc_dir/crossings.sdc
