# LIBRARIES
# One corner a session, so that no corner's model takes another's clock to
# output.
source [file dirname [info script]]/handoff_libraries.tcl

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
