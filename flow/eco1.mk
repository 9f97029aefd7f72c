# ECO 1: LINK FAULT RECORD
# Included by the root Makefile after flow/eco.mk. Release 1.0's RTL,
# testbench and layout scripts stay as they are. The RTL and testbench
# change is kept as patches in eco/, applied here to a copy under
# build/eco1, and the layout change is a stage on release 1.0's final top.
ECO1_DIR       = $(BUILD_DIR)/eco1
ECO1_FINAL_DIR = $(ECO1_DIR)/final
ECO1_PATCHES   = eco/eco1_rtl.patch eco/eco1_tb.patch
export ECO1_FINAL_DIR

# PATCHED SOURCES
$(ECO1_DIR)/sources.sha: FORCE
	$(call stamp,$(sort $(wildcard rtl/*/*.v tb/*)) $(ECO1_PATCHES))

$(ECO1_DIR)/sources.done: $(ECO1_DIR)/sources.sha
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb
	mkdir -p $(ECO1_DIR)
	cp -r rtl tb $(ECO1_DIR)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -d $(ECO1_DIR) --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco1-sources
eco1-sources: $(ECO1_DIR)/sources.done

# SYNTHESIS OF THE PATCHED RTL
# The reference of the equivalence check. The partitions are black boxes
# here, as in the top's own synthesis.
ECO1_TOP        = guillemot_cti
ECO1_SYNTH_DIR  = $(ECO1_DIR)/synth
ECO1_SYNTH_SDC  = $(TOP_SYNTH_SDC)
ECO1_RTL        = $(patsubst rtl/%,$(ECO1_DIR)/rtl/%,$(TOP_RTL))
ECO1_MACROS     = $(TOP_MACROS)
ECO1_BLACKBOXES = $(TOP_BLACKBOXES)
ECO1_PARAMETERS =

$(ECO1_DIR)/synth.sha: $(ECO1_DIR)/sources.done FORCE
	$(call synth_stamp,$(ECO1_RTL) $(wildcard constraints/guillemot_cti/*.sdc) $(SYNTH_TOOL_FILES))

$(ECO1_SYNTH_DIR)/guillemot_cti.v: $(ECO1_DIR)/synth.sha
	$(call synthesize,ECO1)

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH_DIR)/guillemot_cti.v

# PATCHED TESTBENCH
# The released testbench's rules and runs, on the patched copy.
ECO1_BENCH_SOURCES = $(patsubst tb/%,$(ECO1_DIR)/tb/%,$(BENCH_SOURCES))

.PHONY: eco1-bench eco1-unit-bench
eco1-bench: $(ECO1_DIR)/sources.done
	$(MAKE) bench BENCH_DESIGN=designs/guillemot_cti_eco1.json BENCH_DIR=$(ECO1_DIR)/bench \
	  BENCH_SOURCES="$(ECO1_BENCH_SOURCES)"

# The register file alone, where the edges of a rise, an access and a reset
# can be set against each other exactly, which the ports do not allow.
ECO1_UNIT_DIR = $(ECO1_DIR)/unit_bench
ECO1_UNIT_SOURCES = $(addprefix $(ECO1_DIR)/,tb/bench_report.sv tb/guillemot_model.sv tb/core_registers_tb.sv \
  rtl/common/sync_2ff.v rtl/top/event_counter.v rtl/top/core_registers.v)

eco1-unit-bench: $(ECO1_DIR)/sources.done
	mkdir -p $(ECO1_UNIT_DIR)
	$(VERILATE) --binary --timing -j $(BENCH_JOBS) $(BENCH_WARNINGS) --top-module core_registers_tb \
	  -Mdir $(ECO1_UNIT_DIR)/obj -o core_registers_tb $(ECO1_UNIT_SOURCES) > $(ECO1_UNIT_DIR)/build.log 2>&1 \
	  || { tail -20 $(ECO1_UNIT_DIR)/build.log; exit 1; }
	$(call run_list,$(ECO1_UNIT_DIR),$(ECO1_UNIT_DIR)/obj/core_registers_tb,tests/cases/eco1_unit_runs.txt)

# LAYOUT
# A stage on release 1.0's final top, in a flow variant of its own whose
# final report and GDS merge are the stock ones. The script finds what it
# changes by query, adds the new cells beside their loads with every start
# cell held, moves a new cell where held wires would touch it, routes the
# touched nets again in a scratch session that holds every other wire, and
# repairs only what misses. It writes eco1.rpt and fails on a miss, on a
# violation left by the router or on a start cell moved or removed.
ECO1_RESULTS = $(BUILD_DIR)/guillemot_cti/orfs/results/asap7/guillemot_cti/eco1
ECO1_LOGS    = $(BUILD_DIR)/guillemot_cti/orfs/logs/asap7/guillemot_cti/eco1
ECO1_REPORTS = $(BUILD_DIR)/guillemot_cti/orfs/reports/asap7/guillemot_cti/eco1
ECO1_LAYOUT_INPUTS = $(TOP_FINAL_DIR)/guillemot_cti.def $(LAYOUT_DIR)/eco1.mk \
  $(LAYOUT_DIR)/scripts/eco1.tcl $(LAYOUT_DIR)/scripts/eco1_held_route.tcl $(LAYOUT_DIR)/scripts/scan_common.tcl \
  $(ECO1_ROUTER_HOOKS)

$(ECO1_DIR)/layout.sha: $(TOP_FINAL_DIR)/guillemot_cti.def FORCE
	$(call stamp,$(ECO1_LAYOUT_INPUTS))

$(ECO1_FINAL_DIR)/guillemot_cti.def: $(ECO1_DIR)/layout.sha
	rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS) $(dir $@)
	mkdir -p $(ECO1_RESULTS) $(dir $@)
	cp $(TOP_FINAL_DIR)/guillemot_cti.odb $(ECO1_RESULTS)/6_0_start.odb
	cp $(TOP_FINAL_DIR)/guillemot_cti.sdc $(ECO1_RESULTS)/6_0_start.sdc
	cp $(TOP_FINAL_DIR)/guillemot_cti.spef $(ECO1_RESULTS)/6_0_start.spef
	$(call orfs,guillemot_cti,FLOW_VARIANT=eco1 RUN_SCRIPT=$(LAYOUT_DIR)/scripts/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 run) || true
	grep -E "^ECO1" $(ECO1_LOGS)/6_0_eco1.log
	test -f $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/6_0_start.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(call orfs,guillemot_cti,FLOW_VARIANT=eco1 do-6_report do-gds)
	cp $(ECO1_RESULTS)/6_final.odb $(dir $@)guillemot_cti.odb
	cp $(ECO1_RESULTS)/6_final.spef $(dir $@)guillemot_cti.spef
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(dir $@)guillemot_cti.sdc
	cp $(ECO1_RESULTS)/6_final.v $(dir $@)guillemot_cti.v
	cp $(ECO1_RESULTS)/6_final.gds $(dir $@)guillemot_cti.gds
	cp $(ECO1_REPORTS)/eco1.rpt $(dir $@)
	$(call write_def,$(ECO1_RESULTS)/6_final.odb,$@.tmp)
	! grep -q "^ECO1 MISS" $(ECO1_LOGS)/6_0_eco1.log
	mv $@.tmp $@

.PHONY: eco1-top
eco1-top: $(ECO1_FINAL_DIR)/guillemot_cti.def

# OWN CHECKS ON THE ECO'S TOP
# The routed checks of release 1.0, with the ECO's top in place of the
# released one. Their records go to runs/checks/eco1. The floorplan figures
# of the final DEF come with the cell mix, and the PHY capture check and
# the check of the placed floorplan concern the partition and release 1.0.
ECO1_CHECKS = $(filter-out check-phy-capture check-floorplan,$(ROUTED_CHECKS))

.PHONY: eco1-checks
eco1-checks: eco1-top final-partition
	status=0; \
	for check in $(ECO1_CHECKS); do \
	  $(MAKE) $$check CHECK_STAGE=final CHECK_BUILD=$(BUILD_DIR)/own_checks_eco1 \
	    CHECK_RECORD=$(REPO_DIR)/runs/checks/eco1 \
	    CHECK_DEF_guillemot_cti=$(ECO1_FINAL_DIR)/guillemot_cti.def \
	    CHECK_SPEF_link_partition=$(PARTITION_FINAL_DIR)/link_partition.spef \
	    FLAT_PARTITION_NETLIST=$(PARTITION_FINAL_DIR)/link_partition.v \
	    FLAT_PARTITION_SPEF=$(PARTITION_FINAL_DIR)/link_partition.spef \
	    FLAT_TOP_NETLIST=$(ECO1_FINAL_DIR)/guillemot_cti.v \
	    FLAT_TOP_SPEF=$(ECO1_FINAL_DIR)/guillemot_cti.spef || status=1; \
	done; exit $$status

# HAND-OFF
# Release 1.1 hands off the partition and the ECO's top. The hand-off rules
# read a final folder given on the command line as it stands.
.PHONY: handoff-eco1
handoff-eco1: eco1-top final-partition
	$(MAKE) handoff TOP_FINAL_DIR=$(ECO1_FINAL_DIR)

# PICTURE
# The ECO's top, drawn into doc/layout/ for the README. The picture is a
# generated file, committed with this target.
.PHONY: pictures-eco1
pictures-eco1: eco1-top
	mkdir -p $(PICTURE_DIR)
	PICTURE_DEF=$(ECO1_FINAL_DIR)/guillemot_cti.def PICTURE_RESOLUTION=0.5 \
	  PICTURE_LEFS=$(PARTITION_VIEWS)/link_partition.lef \
	  PICTURE_PNG=$(PICTURE_DIR)/top_eco1_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(LAYOUT_DIR)/scripts/save_picture.tcl > $(BUILD_DIR)/pictures_eco1.log 2>&1
