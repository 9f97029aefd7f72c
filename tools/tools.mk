# Tool commands. The rest of the build names no tool and calls these
# variables and rules, so that a change of tools stays inside this folder.
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR  ?= $(abspath $(TOOLS_DIR)/..)
BUILD_DIR ?= $(REPO_DIR)/build

# Four threads a run, so that runs repeat and share the machine
TOOL_THREADS ?= 4

# LIBRARIES
# Slow corner of the kit, in the threshold order of the layout, where the
# first gives the flops and clock buffers.
ASAP7_DIR     = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# SYNTHESIS
# $(call synthesize,LEVEL) reads LEVEL_TOP, LEVEL_SYNTH_DIR, LEVEL_SYNTH_SDC,
# LEVEL_RTL, LEVEL_MACROS, LEVEL_BLACKBOXES and LEVEL_PARAMETERS, which
# flow/synth.mk sets.
SYNTH = gatesyn

define synthesize
rm -rf $($(1)_SYNTH_DIR)/stages
mkdir -p $($(1)_SYNTH_DIR)
cd $(REPO_DIR) && \
  SYNTH_TOP=$($(1)_TOP) SYNTH_DIR=$($(1)_SYNTH_DIR) SYNTH_SDC=$($(1)_SYNTH_SDC) \
  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACROS="$($(1)_MACROS)" SYNTH_RTL="$($(1)_RTL)" \
  SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_PARAMETERS="$($(1)_PARAMETERS)" \
  SYNTH_THREADS=$(TOOL_THREADS) \
  $(SYNTH) --run-record $($(1)_SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl \
  > $($(1)_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $($(1)_SYNTH_DIR)/synth.log; exit 1; }
grep -E 'FLOW-04[0-2]' $($(1)_SYNTH_DIR)/synth.log || true
endef

# LAYOUT
# The stock flow runs on the router through OPENROAD_EXE. ECO 1's layout
# scripts take the router's own commands from eco1_router.tcl.
ROUTER = /usr/local/bin/laypnr
export ECO1_ROUTER_HOOKS = $(TOOLS_DIR)/eco1_router.tcl

# SIMULATION
SIMULATOR  = poppy
SIMULATE   = $(SIMULATOR) sim --threads $(TOOL_THREADS)
VERILATE   = $(SIMULATOR) verilate

# EQUIVALENCE
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below.
EQUIVALENCE = eqcheck
EQUIVALENCE_BUDGET_S ?= 1800
PARTITION_EQUIVALENCE_DIR = $(BUILD_DIR)/link_partition/equivalence
PARTITION_EQUIVALENCE_LIBS = $(SLOW_LIBS) $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
tools_empty :=
tools_comma := ,
tools_list   = $(subst $(tools_empty) ,$(tools_comma) ,$(strip $(1)))

.PHONY: equivalence-partition
# The last netlist of the partition flow in CI is the placed one, with scan
# flops swapped in and the provisional chains on scan_out. The RTL ties
# scan_out low, so the port is taken off the reference and made internal in a
# copy of the netlist, and both test pins are held low.
PARTITION_PLACED_DB = $(BUILD_DIR)/link_partition/orfs/results/asap7/link_partition/base/3_place.odb

equivalence-partition: $(BUILD_DIR)/link_partition/place/link_partition.def
	rm -rf $(PARTITION_EQUIVALENCE_DIR)
	mkdir -p $(PARTITION_EQUIVALENCE_DIR)/inputs
	DESIGN_DB=$(PARTITION_PLACED_DB) DESIGN_NETLIST=$(PARTITION_EQUIVALENCE_DIR)/placed.v \
	  $(ROUTER) -exit $(REPO_DIR)/flow/scripts/write_netlist.tcl > $(PARTITION_EQUIVALENCE_DIR)/netlist.log 2>&1
	python3 $(TOOLS_DIR)/strip_scan_outputs.py $(PARTITION_EQUIVALENCE_DIR)/placed.v \
	  $(PARTITION_EQUIVALENCE_DIR)/inputs/link_partition.v
	cp -r $(BUILD_DIR)/link_partition/synth/stages $(PARTITION_EQUIVALENCE_DIR)/inputs/stages
	cd $(REPO_DIR) && $(SYNTH) ref --top link_partition \
	  $(addprefix --lib ,$(PARTITION_EQUIVALENCE_LIBS)) --remove-port scan_out \
	  --findings $(PARTITION_EQUIVALENCE_DIR)/inputs/findings.txt \
	  -o $(PARTITION_EQUIVALENCE_DIR)/inputs/reference.v $(PARTITION_RTL)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/link_partition.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: 'link_partition'" \
	  "verilog_design2_top: 'link_partition'" \
	  "liberty_files: [$(call tools_list,$(PARTITION_EQUIVALENCE_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'rx_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['inputs/stages']" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_BUDGET_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'equivalence.log'" \
	  > $(PARTITION_EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(PARTITION_EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml
