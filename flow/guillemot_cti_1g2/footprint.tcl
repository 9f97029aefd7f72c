source $::env(LAYOUT_DIR)/scripts/top_pins.tcl

# RELEASED PIN PLACES
# The band placement above, and again the flow's pin placement after global
# placement, put a pin within a few tracks of its released place, depending
# on the netlist. The grade drops into the released chip, so every pin goes
# back to its place in release 1.0's layout and is fixed there.
source $::env(LAYOUT_DIR)/guillemot_cti_1g2/released_pins.tcl
