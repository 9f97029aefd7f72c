# TOP INTERFACE
# Every clk_core port is registered on both sides, so each budget below is
# the top's share of the 891 ps cycle, counted from the mean clock arrival at
# each level. Slow corner, LVT, with the 5% late derate:
#
#   top SDFHx2 clock to output and first repeater     95 ps
#   430 um from partition 3 to the step input
#   registers, BUFx12f every 100 um on M6 and M7     190 ps
#   top SDFH setup                                     23 ps
#   skew between the two levels' registers             35 ps
#
# Inputs take 95 + 190 + 35 = 320 ps and outputs 190 + 23 + 35 = 250 ps. The
# partition keeps 544 ps from an input pin to its port register and 614 ps
# from its clock to an output pin, where about 100 ps is needed.
#
# Hold counts no wire. Inputs get the top's 30 ps fast-corner clock to output
# less the skew (0 ps), outputs the top's 3 ps hold plus the skew (-40 ps).
set core_clock [at_mean_arrival clk_core]
set from_top [get_ports {read_issue realign_req reg_req reg_write reg_addr* reg_wdata*}]
set to_top [get_ports {link_words* link_status* word_valid word_data* realign_ack reg_ack reg_rdata*}]

set_input_delay {*}$core_clock -max 320 $from_top
set_input_delay {*}$core_clock -min 0 $from_top
set_output_delay {*}$core_clock -max 250 $to_top
set_output_delay {*}$core_clock -min -40 $to_top
