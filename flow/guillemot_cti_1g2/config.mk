include $(LAYOUT_DIR)/guillemot_cti/config.mk

# PINS
# Every port stays at its released place, so that the grade drops into the
# released chip.
export FOOTPRINT_TCL = $(LAYOUT_DIR)/guillemot_cti_1g2/footprint.tcl

# USEFUL SKEW
# Partition 3's word_data reaches the step writer's input registers over
# about 450 um of the top, and sign-off missed 13 of those paths by up to
# 14.2 ps at the grade. The paths out of the input registers keep 95 ps or
# more, so their gated branch is clocked two buffers later.
export CLOCK_DELAY_GATES = u_step_writer.u_gate_input.u_icg
export CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
