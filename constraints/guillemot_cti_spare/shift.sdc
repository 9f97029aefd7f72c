set sdc_dir [file dirname [info script]]
set released_dir $sdc_dir/../guillemot_cti
source $released_dir/clocks_shift.sdc

# The chains shift with the reset synchronizers bypassed, so both test pins
# are held high.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source $released_dir/port_drive.sdc
source $released_dir/derates.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
# Shift mode keeps the released PHY budget, counted from the mean clock
# arrival at the registers.
source $released_dir/phy.sdc
source $released_dir/ring.sdc
source $released_dir/ahb.sdc
source $released_dir/strobe.sdc
source $released_dir/scan.sdc

# EXCEPTIONS
source $released_dir/resets.sdc
source $released_dir/crossings.sdc
