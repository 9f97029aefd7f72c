export DESIGN_NAME     = guillemot_cti
export DESIGN_NICKNAME = guillemot_cti
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(TOP_SDC)
export LEVEL_SDC           = $(TOP_SDC)

# LIBRARIES AND CORNERS
# The partitions come in as the routed partition's abstract and one timing
# model a corner, and its GDS is merged into the top's.
export ASAP7_USE_VT    = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_VIEWS)/link_partition.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/link_partition_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/link_partition_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS  = $(PARTITION_GDS)

# FLOORPLAN
# The die is derived from the partition outline in PRE_FLOORPLAN_TCL. The
# control processor tile takes the north-east quarter.
export TOP_EDGE_MARGIN    = 5.0
export TOP_CHANNEL        = 10.0
export TOP_CORE_MARGIN    = 1.08
export PRE_FLOORPLAN_TCL  = $(LAYOUT_DIR)/guillemot_cti/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scripts/scan_swap.tcl
export SCAN_CHAIN_LENGTH  = 500
# The top's own twenty ports: about 6,750 clk_core flops on nineteen chains
# and the hclk flops on one. scan.sdc times the ports in this order.
export SCAN_CHAINS        = clk_core 19 hclk 1
export FOOTPRINT_TCL      = $(LAYOUT_DIR)/scripts/top_pins.tcl

# MACROS AND TAPS
export MACRO_PLACEMENT_TCL  = $(LAYOUT_DIR)/scripts/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/scripts/check_macros.tcl
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export BANK_CHANNEL         = 11.0
export BANK_ROW_GAP         = 4.2

# POWER
export PDN_TCL      = $(LAYOUT_DIR)/scripts/top_pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/scripts/check_power.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(LAYOUT_DIR)/scripts/check_constraints.tcl
export POST_GLOBAL_PLACE_TCL  = $(LAYOUT_DIR)/scripts/scan_stitch.tcl
export SCAN_STITCH_STRIP      = 3.0
export POST_DETAIL_PLACE_TCL  = $(LAYOUT_DIR)/scripts/check_legal.tcl

# CLOCK TREE
# The tree builder balances the partitions by the insertion in their timing
# models. The bank clock gates are hung on the register tree after it.
export PRE_CTS_TCL             = $(LAYOUT_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL            = $(LAYOUT_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets -max_skew 60
export MACRO_CLOCK_LEAD_MIN    = 40
export MACRO_CLOCK_LEAD_MAX    = 50
export MACRO_CLOCK_GATE_CELL   = ICGx8DC_ASAP7_75t_R
# One buffer for each mirrored pair of banks, whose clock pins face each
# other across the 11 um channel, and the gate in the middle of the eight
# buffers. The buffer size is the one whose lead comes nearest the window.
export MACRO_CLOCK_BUFFER_CELL = BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_R
export MACRO_CLOCK_GROUP       = 12
export HOLD_SLACK_MARGIN       = 10

# ROUTING AND FINISH
export PRE_GLOBAL_ROUTE_TCL  = $(LAYOUT_DIR)/scripts/top_groute.tcl
# Slew and load are repaired to 90% of their limits at every stage, the
# global routes included, because the routed top's worst pin came out 8%
# over the slew limit that its estimate met. A second repair after setup
# repair buffered 5,000 nets, and the buffers in the channel between
# partitions 1 and 2 left it unroutable. What remains is repaired on the
# extracted parasitics by the ECO stage.
export SLEW_MARGIN           = 10
export CAP_MARGIN            = 10
export PRE_FINAL_REPORT_TCL  = $(LAYOUT_DIR)/scripts/top_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(LAYOUT_DIR)/scripts/final_corners.tcl
