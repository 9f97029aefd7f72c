source $::env(LAYOUT_DIR)/scripts/scan_stitch.tcl
source $::env(LAYOUT_DIR)/scripts/spare_cells.tcl
