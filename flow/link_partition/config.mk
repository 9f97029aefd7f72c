export DESIGN_NAME     = link_partition
export DESIGN_NICKNAME = link_partition
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES = $(PARTITION_NETLIST)
export SDC_FILE            = $(PARTITION_SDC)
export LEVEL_SDC           = $(PARTITION_SDC)

# LIBRARIES AND CORNERS
export ASAP7_USE_VT   = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The outline is derived from the netlist in PRE_FLOORPLAN_TCL, so neither
# CORE_UTILIZATION nor DIE_AREA is set here.
export PARTITION_UTILIZATION = 0.54
export PARTITION_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL     = $(LAYOUT_DIR)/link_partition/pre_floorplan.tcl
export POST_FLOORPLAN_TCL    = $(LAYOUT_DIR)/scripts/scan_swap.tcl
export SCAN_CHAIN_LENGTH     = 500
# Ten ports: 1,042 clk_core flops on three chains and 2,843 rx_clk flops on
# seven. constraints/guillemot_cti/scan.sdc times the ports in this order.
export SCAN_CHAINS           = clk_core 3 rx_clk 7
export FOOTPRINT_TCL         = $(LAYOUT_DIR)/scripts/partition_pins.tcl

# MACROS AND TAPS
export MACRO_PLACEMENT_TCL  = $(LAYOUT_DIR)/scripts/partition_macros.tcl
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/scripts/check_macros.tcl
# The pins are on the long east face, so the ends need less halo than the
# sides and 1 um lets four bands fit the core at 54%.
export MACRO_PLACE_HALO     = 2 1
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 1
export MACRO_COLUMN_STAGGER = 12.0

# POWER
export PDN_TCL      = $(LAYOUT_DIR)/scripts/partition_pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/scripts/partition_ties.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(LAYOUT_DIR)/scripts/check_constraints.tcl
export POST_GLOBAL_PLACE_TCL  = $(LAYOUT_DIR)/scripts/scan_stitch.tcl
export SCAN_STITCH_STRIP      = 3.0
export POST_DETAIL_PLACE_TCL  = $(LAYOUT_DIR)/scripts/check_legal.tcl

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, after the macro clock gates are hung on
# the register tree and the constraints are read again with the tree built.
export PRE_CTS_TCL             = $(LAYOUT_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL            = $(LAYOUT_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets -max_skew 60
export MACRO_CLOCK_LEAD_MIN    = 40
export MACRO_CLOCK_LEAD_MAX    = 50
export MACRO_CLOCK_GATE_CELL   = ICGx8DC_ASAP7_75t_R
export MACRO_CLOCK_BUFFER_CELL = BUFx12f_ASAP7_75t_R
# Hold is repaired 10 ps past zero at both corners. Routing and extraction
# take a few ps of it back, and the fast corner ends 7 to 9 ps over.
export HOLD_SLACK_MARGIN       = 10

# ROUTING AND FINISH
export POST_FINAL_REPORT_TCL   = $(LAYOUT_DIR)/scripts/final_corners.tcl
