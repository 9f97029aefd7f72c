# LIBRARIES
# One corner a session. With both corners loaded the fast model takes the
# slow clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
source [file dirname [info script]]/read_corner.tcl
read_liberty $library_dir/fakeregfile_64x64.lib

# DESIGN
read_db $::env(DESIGN_DB)
# A routed partition has its trees and its extracted wires. A placed one
# (VIEW_SPEF empty) has neither: ideal clocks and wires estimated from the
# placement.
if {$::env(VIEW_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  read_spef $::env(VIEW_SPEF)
} else {
  read_sdc $::env(VIEW_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# The model must not carry the source latency of the partition's own SDC
set_clock_latency -source 0 [all_clocks]

# VIEWS
set view_dir $::env(VIEW_DIR)
write_timing_model -library_name link_partition_$corner $view_dir/link_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/link_partition.lef
}
