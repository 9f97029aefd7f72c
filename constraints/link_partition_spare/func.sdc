set sdc_dir [file dirname [info script]]
set released_dir $sdc_dir/../link_partition
source $released_dir/clocks_func.sdc

# Scan is off in functional mode, so both test pins are held low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source $released_dir/port_drive.sdc
source $released_dir/derates.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source $sdc_dir/phy.sdc
source $sdc_dir/top_ports.sdc
source $released_dir/scan.sdc

# EXCEPTIONS
source $released_dir/resets.sdc
source $released_dir/crossings.sdc
