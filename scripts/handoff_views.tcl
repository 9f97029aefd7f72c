# LIBRARIES
# One corner a session, so that no corner's model takes another's clock to
# output.
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
source $::env(LAYOUT_DIR)/scripts/read_corner.tcl
if {$level eq "link_partition"} {
  read_liberty $library_dir/fakeregfile_64x64.lib
} else {
  read_liberty $library_dir/fakeregfile_128x64.lib
  read_liberty $::env(HANDOFF_PARTITION_DIR)/link_partition_$corner.lib
}

# DESIGN
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# The chip times the block from its ports, so no source latency of the
# level's own SDC may stay in the model.
set_clock_latency -source 0 [all_clocks]

# MODEL
write_timing_model -library_name ${level}_$corner $::env(HANDOFF_OUT)/${level}_$corner.lib
