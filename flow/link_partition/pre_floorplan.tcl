source $::env(LAYOUT_DIR)/scripts/check_constraints.tcl
source $::env(LAYOUT_DIR)/scripts/partition_outline.tcl
