# OWN CHECKS
# Included by the root Makefile after tools/tools.mk and flow/layout.mk. Each
# check prints FIGURE lines, writes them to runs/checks/ and fails on a miss.
# Every level is checked before a target fails, so one run shows every miss.
# The layout checks read the DEF of CHECK_STAGE, which stays at place until
# the later stages write theirs. CHECK_DEF_<level> overrides it.
CHECKS_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECK_BUILD  ?= $(BUILD_DIR)/own_checks
CHECK_RECORD ?= $(REPO_DIR)/runs/checks
CHECK_STAGE  ?= place
CHECK_LEVELS  = link_partition guillemot_cti

# The clock periods of the reset-state simulation
CHECK_CORE_PERIOD_NS ?= 0.891
CHECK_RX_PERIOD_NS   ?= 2.495
export CHECK_CORE_PERIOD_NS CHECK_RX_PERIOD_NS

CHECK_DEF_link_partition ?= $(BUILD_DIR)/link_partition/$(CHECK_STAGE)/link_partition.def
CHECK_DEF_guillemot_cti  ?= $(BUILD_DIR)/guillemot_cti/$(CHECK_STAGE)/guillemot_cti.def
check_env = LAYOUT_DIR=$(LAYOUT_DIR) CHECK_LEVEL=$(1) CHECK_DEF=$(CHECK_DEF_$(1)) \
  CHECK_VIEWS=$(PARTITION_VIEWS)

# $(call check_each,COMMAND) runs COMMAND for every level, with $(1) set
# to the level, and fails at the end if any failed.
define check_each
status=0; \
$(foreach level,$(CHECK_LEVELS),$(call $(1),$(level)) || status=1; ) \
exit $$status
endef

.PHONY: check-netlists check-scan-shift check-reset-state check-hold-buffers \
  check-clock-tree check-cell-mix check-flat-timing

# NETLISTS FROM THE LAYOUT
# Fill and tap cells are dropped, since they have no simulation model.
write_check_netlist = $(call check_env,$(1)) CHECK_LEFS=$(PARTITION_VIEWS)/link_partition.lef \
  CHECK_NETLIST=$(CHECK_BUILD)/netlists/$(1).v \
  $(ROUTER) -exit $(CHECKS_DIR)/write_level_netlist.tcl > $(CHECK_BUILD)/netlists/$(1).log 2>&1

check-netlists:
	@mkdir -p $(CHECK_BUILD)/netlists $(CHECK_RECORD)
	@$(call check_each,write_check_netlist)

# The kit has simulation models of its RVT cells only. The LVT and SLVT
# copies are made at run time by renaming, because the three thresholds
# share one function.
CHECK_CELLS = $(CHECK_BUILD)/cells
$(CHECK_CELLS)/cells.f:
	@mkdir -p $(CHECK_CELLS)
	@for file in $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do \
	  name=$$(basename $$file .v); \
	  cp $$file $(CHECK_CELLS)/$$name.v; \
	  for vt in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^\s*primitive/,/endprimitive/d' \
	      $$file > $(CHECK_CELLS)/$${name}_$$vt.v; \
	  done; \
	done
	@ls $(CHECK_CELLS)/*.v $(REPO_DIR)/rtl/models/*.v > $@

# SIMULATION CHECKS
# The top is simulated with the partition's netlist in each copy.
check_netlists = $(CHECK_BUILD)/netlists/$(1).v \
  $(if $(filter guillemot_cti,$(1)),$(CHECK_BUILD)/netlists/link_partition.v)

# $(call simulate_check,CHECK,LEVEL) generates the testbench CHECK_tb,
# runs it in the simulator and judges its log.
simulate_check = mkdir -p $(CHECK_BUILD)/$(1)/$(2) && \
  python3 $(CHECKS_DIR)/$(1).py generate --top $(2) --out $(CHECK_BUILD)/$(1)/$(2) \
    $(addprefix --netlist ,$(call check_netlists,$(2))) && \
  cat $(CHECK_CELLS)/cells.f > $(CHECK_BUILD)/$(1)/$(2)/files.f && \
  ls $(call check_netlists,$(2)) $(CHECK_BUILD)/$(1)/$(2)/$(1)_tb.v >> $(CHECK_BUILD)/$(1)/$(2)/files.f && \
  { $(SIMULATE) -f $(CHECK_BUILD)/$(1)/$(2)/files.f --top-module $(1)_tb > $(CHECK_BUILD)/$(1)/$(2)/sim.log 2>&1; \
    python3 $(CHECKS_DIR)/$(1).py judge --out $(CHECK_BUILD)/$(1)/$(2) --log $(CHECK_BUILD)/$(1)/$(2)/sim.log \
    --record $(CHECK_RECORD)/$(1)_$(2).txt; }

scan_shift_level = $(call simulate_check,scan_shift,$(1))
reset_state_level = $(call simulate_check,reset_state,$(1))

check-scan-shift: check-netlists $(CHECK_CELLS)/cells.f
	@$(call check_each,scan_shift_level)

# The netlists are stitched for scan, so the resets are released on the
# netlists rather than on the RTL.
check-reset-state: check-netlists $(CHECK_CELLS)/cells.f
	@$(call check_each,reset_state_level)

# HOLD BUFFERS
# Paths are classed under flow.sdc, the constraints that hold repair used.
hold_buffers_level = $(call check_env,$(1)) CHECK_SDC=$(REPO_DIR)/constraints/$(1)$(CONFIG_SUFFIX)/flow.sdc \
  $(ROUTER) -threads $(TOOL_THREADS) -exit $(CHECKS_DIR)/check_hold_buffers.tcl \
  > $(CHECK_BUILD)/hold_buffers_$(1).log 2>&1; \
  result=$$?; grep -E "^(FIGURE|  |note|HOLD|no database)" $(CHECK_BUILD)/hold_buffers_$(1).log \
    | tee $(CHECK_RECORD)/hold_buffers_$(1).txt; [ $$result -eq 0 ]

check-hold-buffers:
	@mkdir -p $(CHECK_BUILD) $(CHECK_RECORD)
	@$(call check_each,hold_buffers_level)

# CLOCK TREES AND FLAT TIMING
# The partition's trees are measured on its own DEF. The top is read flat,
# from the final netlists and parasitics of both levels, so that insertion
# counts from the top's ports.
FLAT_PARTITION_NETLIST ?= $(PARTITION_RESULTS)/6_final.v
FLAT_TOP_NETLIST       ?= $(TOP_RESULTS)/6_final.v
FLAT_PARTITION_SPEF    ?= $(PARTITION_RESULTS)/6_final.spef
FLAT_TOP_SPEF          ?= $(TOP_RESULTS)/6_final.spef
flat_env = LAYOUT_DIR=$(LAYOUT_DIR) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) $(FLAT_OPTIONS)

# CHECK_SPEF_link_partition names the routed partition's SPEF. Without it
# the parasitics are estimated from placement.
CHECK_SPEF_link_partition ?=
clock_tree_env_link_partition = $(call check_env,link_partition) CHECK_DATABASE=$(CHECK_DEF_link_partition) \
  CHECK_SPEF=$(CHECK_SPEF_link_partition)
clock_tree_env_guillemot_cti = $(flat_env) CHECK_LEVEL=guillemot_cti CHECK_DATABASE=$(FLAT_TOP_NETLIST)
clock_tree_level = $(clock_tree_env_$(1)) CHECK_SDC=$(REPO_DIR)/constraints/$(1)$(CONFIG_SUFFIX)/func.sdc \
  $(ROUTER) -threads $(TOOL_THREADS) -exit $(CHECKS_DIR)/check_clock_tree.tcl \
  > $(CHECK_BUILD)/clock_tree_$(1).log 2>&1; \
  result=$$?; grep -E "^(FIGURE|  |note|no |CLOCK)" $(CHECK_BUILD)/clock_tree_$(1).log \
    | tee $(CHECK_RECORD)/clock_tree_$(1).txt; [ $$result -eq 0 ]

check-clock-tree:
	@mkdir -p $(CHECK_BUILD) $(CHECK_RECORD)
	@$(call check_each,clock_tree_level)

# Both modes at the slow and fast corners, one session each. FLAT_OPTIONS
# can set FLAT_IDEAL_CLOCKS=1 and FLAT_NO_PARASITICS=1 to time placed
# netlists before the trees and the routing exist.
check-flat-timing:
	@mkdir -p $(CHECK_BUILD)/flat_timing $(CHECK_RECORD)
	@status=0; rm -f $(CHECK_RECORD)/flat_timing.txt; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(CHECK_BUILD)/flat_timing/$${mode}_$$corner.log; \
	    $(flat_env) FLAT_MODE=$$mode CHECK_CORNER=$$corner FLAT_SDC_DIR=$(REPO_DIR)/constraints/guillemot_cti$(CONFIG_SUFFIX) \
	      $(ROUTER) -threads $(TOOL_THREADS) -exit $(CHECKS_DIR)/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(FIGURE|  |note|no |FLAT)" $$log | tee -a $(CHECK_RECORD)/flat_timing.txt; \
	  done; \
	done; exit $$status

# CELL MIX, LAYERS AND CHANNELS
# Utilization, wires above the top layer and the channel widths are
# measured by the floorplan check, which runs here on the same DEF and whose
# lines are turned into figures.
cell_mix_level = $(call check_env,$(1)) $(ROUTER) -exit $(CHECKS_DIR)/check_cell_mix.tcl \
  > $(CHECK_BUILD)/cell_mix_$(1).log 2>&1; result=$$?; \
  $(call check_floorplan,$(1),$(CHECK_DEF_$(1))) > $(CHECK_BUILD)/floorplan_$(1).log 2>&1 || result=1; \
  { grep -E "^(FIGURE|  |CELL)" $(CHECK_BUILD)/cell_mix_$(1).log; \
    awk -v level=$(1) -f $(CHECKS_DIR)/floorplan_figures.awk $(CHECK_BUILD)/floorplan_$(1).log; } \
    | tee $(CHECK_RECORD)/cell_mix_$(1).txt; [ $$result -eq 0 ]

check-cell-mix:
	@mkdir -p $(CHECK_BUILD) $(CHECK_RECORD)
	@$(call check_each,cell_mix_level)

# SPARE CELLS
# The spare map of each level and the distance from every register to the
# nearest cluster. The self-test runs the check with a reach of 10 um, which
# the base cannot meet, and passes only if the check fails.
spare_level = $(call check_env,$(1)) $(ROUTER) -exit $(CHECKS_DIR)/check_spares.tcl \
  > $(CHECK_BUILD)/spares_$(1).log 2>&1; result=$$?; \
  grep -E "^(FIGURE|  |spare_|cluster|SPARE|no database)" $(CHECK_BUILD)/spares_$(1).log \
    | tee $(CHECK_RECORD)/spares_$(1).txt; [ $$result -eq 0 ]

.PHONY: check-spares check-spares-selftest
check-spares:
	@mkdir -p $(CHECK_BUILD) $(CHECK_RECORD)
	@$(call check_each,spare_level)

check-spares-selftest:
	@mkdir -p $(CHECK_BUILD)
	@if $(call check_env,link_partition) CHECK_SPARE_REACH=10 $(ROUTER) -exit $(CHECKS_DIR)/check_spares.tcl \
	  > $(CHECK_BUILD)/spares_selftest.log 2>&1; then \
	  echo "SPARE SELF-TEST FAIL: the check passed a 10 um reach"; exit 1; \
	else \
	  grep -m 3 "SPARE MISS" $(CHECK_BUILD)/spares_selftest.log; grep "^SPARE CELLS" $(CHECK_BUILD)/spares_selftest.log; \
	  grep -q "^SPARE CELLS FAIL" $(CHECK_BUILD)/spares_selftest.log && echo "SPARE SELF-TEST PASS: the check failed as it must"; \
	fi

# PORT SHARES AGAINST THE PARTITION'S BUDGETS
# The top's share of each group of the partition's clk_core ports, flat at
# SS in the flow's parasitics with the gap to sign-off's extraction added,
# against the budgets of the partition's constraints.
SHARE_GAP_PS ?= 15
SHARE_BUDGETS ?= BUDGET_control_input=630 BUDGET_register_input=660 BUDGET_words_output=660 \
  BUDGET_markers_output=660 BUDGET_register_output=670

.PHONY: check-port-shares
check-port-shares:
	@mkdir -p $(CHECK_BUILD) $(CHECK_RECORD)
	@$(flat_env) CHECK_CORNER=slow FLAT_SDC_DIR=$(REPO_DIR)/constraints/guillemot_cti$(CONFIG_SUFFIX) \
	  SHARE_UNCERTAINTY_PS=26.8 SHARE_GAP_PS=$(SHARE_GAP_PS) $(SHARE_BUDGETS) \
	  $(ROUTER) -threads $(TOOL_THREADS) -exit $(CHECKS_DIR)/port_shares.tcl > $(CHECK_BUILD)/port_shares.log 2>&1; \
	result=$$?; grep -E "^(FIGURE|note|SHARE|PORT|no )" $(CHECK_BUILD)/port_shares.log \
	  | tee $(CHECK_RECORD)/port_shares.txt; [ $$result -eq 0 ]

# The self-test judges the same shares against the released budgets of 320
# and 250 ps, which the top's measured shares exceed, and passes only if the
# check fails.
.PHONY: check-port-shares-selftest
check-port-shares-selftest:
	@mkdir -p $(CHECK_BUILD)
	@if $(MAKE) -s check-port-shares CHECK_RECORD=$(CHECK_BUILD)/selftest SHARE_BUDGETS="BUDGET_control_input=320 \
	  BUDGET_register_input=320 BUDGET_words_output=250 BUDGET_markers_output=250 BUDGET_register_output=250" \
	  > $(CHECK_BUILD)/port_shares_selftest.log 2>&1; then \
	  echo "PORT SHARES SELF-TEST FAIL: the check passed the released budgets"; exit 1; \
	else \
	  grep -m 2 "SHARE MISS" $(CHECK_BUILD)/port_shares_selftest.log; \
	  echo "PORT SHARES SELF-TEST PASS: the check failed as it must"; \
	fi
