# GLOBAL ROUTE CAPACITY
# About a thousand signals of partitions 2 and 3 come south over the
# partitions on M7 and turn east at the tile's corner, where the platform's
# adjustment of 0.25 left some 700 tracks of overflow after 30 rounds. The
# adjustment is lowered to 0.15 and the router gets 60 rounds to spread the
# turns along the channel.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 60 -congestion_report_iter_step 10 -verbose"
