set sdc_dir [file dirname [info script]]
set released_dir $sdc_dir/../guillemot_cti
source $released_dir/clocks_func.sdc
source $released_dir/port_drive.sdc
source $released_dir/derates.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source $sdc_dir/phy.sdc
source $released_dir/ring.sdc
# The flat check counts ring_ready from the mean clock arrival over both
# levels, which the base's later partition registers move after the top's
# own mean, and it missed by 1.5 ps into the ring buffer's stall registers
# (run spare_layout_7). The layout takes 20 ps off the port's side.
set_input_delay {*}$ring_clock -max 511 [get_ports ring_ready]
source $released_dir/ahb.sdc
source $released_dir/strobe.sdc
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

# In test mode core_rst_n passes the partitions' reset synchronizers and
# drives the reset logic of their registers, which takes about 500 ps of the
# core period inside partition 0. The layout gets 150 ps less than the bound
# for this port, so that the path keeps that margin when both levels are timed
# flat; left at the bound, repair stopped 0.6 ps short of it.
set_max_delay [expr {891 - 150}] -ignore_clock_latency -from [get_ports core_rst_n]

# Both test pins are static in every mode, where sign-off holds them by case
# analysis, so they are bounded as asynchronous inputs to one core period.
set_max_delay 891 -ignore_clock_latency -from $test_pins
# Static pins have no hold relation to any clock, so hold is cut.
set_false_path -hold -from $test_pins

# scan_en is held low in functional mode, so scan data is never captured, but the
# scan flops' setup arcs from SI are unconditional. The setup check from the
# scan inputs is cut, and hold is kept because sign-off requires a clocked
# port to keep its hold check. The shift mode times them at the test clock.
set_false_path -setup -from [get_ports scan_in*]
# Nothing samples the scan outputs in functional mode. Setup only is cut, for
# the same reason.
set_false_path -setup -to [get_ports scan_out*]
