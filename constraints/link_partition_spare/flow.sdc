set sdc_dir [file dirname [info script]]
set released_dir $sdc_dir/../link_partition
source $released_dir/clocks_func.sdc
source $released_dir/port_drive.sdc
source $released_dir/derates.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source $sdc_dir/phy.sdc
source $sdc_dir/top_ports.sdc
source $released_dir/scan.sdc

# TEST PINS
# The layout leaves scan_en and test_mode free, so that scan_en gets a buffer
# tree and the shift paths get hold repair. The zero input delay only marks
# the pins as timed, and their paths are set by the bound below.
set test_pins [get_ports {scan_en test_mode}]
set_input_delay 0 -clock clk_core $test_pins

# EXCEPTIONS
source $released_dir/resets.sdc
source $released_dir/crossings.sdc

# In test mode core_rst_n passes the reset synchronizers and drives the reset
# logic of the registers. The top bounds that port at 741 ps in its layout
# and takes up to 200 ps of it to reach the partition pins (run
# spare_layout_2), so the partition's side is bounded at 540 ps. Without the
# bound it took 591 ps, and the flat shift check missed by 18 ps. A bound of
# 480 ps added reset buffers that left 19 routing violations at the deskew
# buffers' pins (run spare_layout_3).
set_max_delay 540 -ignore_clock_latency -from [get_ports core_rst_n]

# Both test pins are static in every mode, where sign-off holds them by case
# analysis, so they are bounded as asynchronous inputs to one core period.
set_max_delay 891 -ignore_clock_latency -from $test_pins
# Static pins have no hold relation to any clock, so hold is cut.
set_false_path -hold -from $test_pins
