# TOP INTERFACE
# Every clk_core port is registered on both sides, so each budget below is
# the top's share of the 891 ps cycle, counted from the mean clock arrival at
# the partition's registers. The shares were measured on the base's first top
# (run spare_top_1), flat at SS in sign-off's parasitics, as the time from
# the mean arrival to the partition's input buffer, and for outputs as the
# cycle less uncertainty, slack and the partition's own time to its output
# buffer. Worst over the four partitions:
#
#   group                         share   budget
#   read_issue, realign_req       572 ps  630 ps
#   reg_req, reg_write, reg_addr,
#   reg_wdata                     627 ps  660 ps
#   word_valid, word_data         636 ps  660 ps
#   link_words, link_status,
#   realign_ack                   621 ps  660 ps
#   reg_ack, reg_rdata            634 ps  670 ps
#
# Each budget adds 24 to 34 ps to the share: up to 15 ps between the flow's
# extraction and sign-off's on these paths (run spare_top_1), and at least
# 9 ps for the top's second layout. The word outputs, the partition's
# tightest paths, keep 24 ps, because at 670 ps the routed partition missed
# by 0.5 ps (run spare_layout_6). The control inputs keep 58 ps, because the
# second top took 596 ps of them in the flow's parasitics (run
# spare_layout_7), 24 ps more than the first. The released budgets of 320 and 250 ps assumed
# 190 ps of top wire, where the top takes about 450 ps of wire and repeaters.
# The partition keeps 204 to 264 ps of the 864 ps left after uncertainty.
#
# Hold counts no wire. Inputs get the top's 30 ps fast-corner clock to output
# less the skew (0 ps), outputs the top's 3 ps hold plus the skew (-40 ps).
set core_clock [at_mean_arrival clk_core]

set_input_delay {*}$core_clock -max 630 [get_ports {read_issue realign_req}]
set_input_delay {*}$core_clock -max 660 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$core_clock -min 0 [get_ports {read_issue realign_req reg_req reg_write reg_addr* reg_wdata*}]

set_output_delay {*}$core_clock -max 660 [get_ports {word_valid word_data*}]
set_output_delay {*}$core_clock -max 660 [get_ports {link_words* link_status* realign_ack}]
set_output_delay {*}$core_clock -max 670 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$core_clock -min -40 [get_ports {link_words* link_status* word_valid word_data* realign_ack reg_ack reg_rdata*}]
