include $(LAYOUT_DIR)/link_partition/config.mk

# FLOORPLAN
# The grade drops into the released chip, so its outline is the released
# one (7,263.3 um2) rather than one derived from its own netlist, and every
# pin goes back to its released place. Macros, taps and the power grid
# follow from the outline as released.
export DIE_AREA          = 0 0 60.588 119.880
export CORE_AREA         = 1.08 1.08 59.508 118.800
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/scripts/check_constraints.tcl
export FOOTPRINT_TCL     = $(LAYOUT_DIR)/link_partition_1g2/footprint.tcl
