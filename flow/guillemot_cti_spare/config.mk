include $(LAYOUT_DIR)/guillemot_cti/config.mk

# PINS
# Every port stays at its released place, so that the base drops into the
# released chip.
export FOOTPRINT_TCL = $(LAYOUT_DIR)/guillemot_cti_1g2/footprint.tcl

# SPARE CELLS
# Each cluster holds 21 gates and five rising-edge flops of the design's kind
# and threshold. A 3 by 9 grid puts a cluster within 39 um of every register
# before the clusters clear the banks, against the 50 um reach. Points over
# the partitions and the tile serve no register and get no cluster, and where
# registers are sparse a point goes while every register keeps a cluster
# within 45 um, which leaves 13 clusters.
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/guillemot_cti_spare/place_spares.tcl
export SPARE_CLOCKS          = clk_core hclk
export SPARE_VT              = L
export SPARE_FLOPS           = SDFHx1 5
export SPARE_GRID            = 3 9
export SPARE_COVER           = 45
