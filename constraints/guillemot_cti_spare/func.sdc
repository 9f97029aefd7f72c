set sdc_dir [file dirname [info script]]
set released_dir $sdc_dir/../guillemot_cti
source $released_dir/clocks_func.sdc

# Scan is off in functional mode, so both test pins are held low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source $released_dir/port_drive.sdc
source $released_dir/derates.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source $sdc_dir/phy.sdc
source $released_dir/ring.sdc
source $released_dir/ahb.sdc
source $released_dir/strobe.sdc
source $released_dir/scan.sdc

# EXCEPTIONS
source $released_dir/resets.sdc
source $released_dir/crossings.sdc

# scan_en is held low here, so scan data is never captured, but the
# scan flops' setup arcs from SI are unconditional. The setup check from the
# scan inputs is cut, and hold is kept because sign-off requires a clocked
# port to keep its hold check. The shift mode times them at the test clock.
set_false_path -setup -from [get_ports scan_in*]
# Nothing samples the scan outputs in functional mode. Setup only is cut, for
# the same reason.
set_false_path -setup -to [get_ports scan_out*]
