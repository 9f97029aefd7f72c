set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_func.sdc

# Scan is off in functional mode, so both test pins are held low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source $sdc_dir/port_drive.sdc
source $sdc_dir/derates.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source $sdc_dir/phy.sdc
source $sdc_dir/ring.sdc
source $sdc_dir/ahb.sdc
source $sdc_dir/strobe.sdc
source $sdc_dir/scan.sdc

# EXCEPTIONS
source $sdc_dir/resets.sdc
source $sdc_dir/crossings.sdc
