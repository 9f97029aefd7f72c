include $(LAYOUT_DIR)/link_partition/config.mk

# FLOORPLAN
# The base drops into the released chip, so its outline is the released one
# rather than one derived from its own netlist, and every pin goes back to
# its released place, as at the grade.
export DIE_AREA          = 0 0 60.588 119.880
export CORE_AREA         = 1.08 1.08 59.508 118.800
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/scripts/check_constraints.tcl
export FOOTPRINT_TCL     = $(LAYOUT_DIR)/link_partition_1g2/footprint.tcl

# SLEW AND LOAD
# Repaired to 90% of their limits at every stage, the global routes
# included, as at the top. Laid out to the budgets from the top, the routed
# partition left three pins at 364 ps of slew in sign-off (run
# spare_layout_4), and an ECO round on the routed partition left shorts at
# the deskew buffers' pins, where the partition is most crowded (run
# spare_layout_5).
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10

# SPARE CELLS
# Each cluster holds 21 gates and five flops of the design's kinds and
# threshold, one of them a falling-edge flop as at the PHY capture. A 2 by 5
# grid puts a cluster within 19 um of every register before the clusters
# clear the deskew buffers, against the 30 um reach.
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/link_partition_spare/place_spares.tcl
export SPARE_CLOCKS          = clk_core rx_clk
export SPARE_VT              = L
export SPARE_FLOPS           = SDFHx1 4 SDFLx1 1
export SPARE_GRID            = 2 5
