# GLOBAL ROUTE
read_db $::env(DESIGN_DB)
set_global_routing_layer_adjustment M2-M5 0.25
set_routing_layers -signal M2-M5 -clock M4-M5
set_thread_count 4
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(CONGESTION_DIR)/congestion.rpt
write_def $::env(CONGESTION_DIR)/link_partition.def
write_guides $::env(CONGESTION_DIR)/link_partition.guide

