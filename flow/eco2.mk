# ECO 2: METAL-ONLY FIX OF THE SHORT CORE RESET
# Included by the root Makefile after flow/spare.mk. The RTL and testbench
# change is kept as patches in eco/, applied after the base's to a copy under
# build/eco2, and the layout change is a stage on the spare base's final top
# that reconnects spare cells and routes only the nets that it touches.
ECO2_DIR       = $(BUILD_DIR)/eco2
ECO2_FINAL_DIR = $(ECO2_DIR)/final
ECO2_PATCHES   = eco/eco1_rtl.patch eco/eco1_tb.patch eco/realign_rtl.patch eco/realign_tb.patch \
  eco/eco2_rtl.patch eco/eco2_tb.patch
SPARE_TOP_FINAL_DIR = $(SPARE_DIR)/guillemot_cti/final
SPARE_PARTITION_FINAL_DIR = $(SPARE_DIR)/link_partition/final

# PATCHED SOURCES
# build/eco2 holds ECO 2's sources, and build/eco2/base the spare base's RTL
# with ECO 2's testbench, on which the extended run must fail.
$(ECO2_DIR)/sources.sha: FORCE
	$(call stamp,$(sort $(wildcard rtl/*/*.v tb/*)) $(ECO2_PATCHES))

$(ECO2_DIR)/sources.done: $(ECO2_DIR)/sources.sha
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/base
	mkdir -p $(ECO2_DIR)/base
	cp -r rtl tb $(ECO2_DIR)/
	cp -r rtl tb $(ECO2_DIR)/base/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 -d $(ECO2_DIR) --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	for patch in $(filter-out eco/eco2_rtl.patch,$(ECO2_PATCHES)); do \
	  patch -p1 -d $(ECO2_DIR)/base --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco2-sources
eco2-sources: $(ECO2_DIR)/sources.done

# SYNTHESIS OF THE PATCHED RTL
# The reference of the equivalence check, with the partitions as black boxes.
ECO2_TOP        = guillemot_cti
ECO2_SYNTH_DIR  = $(ECO2_DIR)/synth
ECO2_SYNTH_SDC  = constraints/guillemot_cti_spare/func.sdc
ECO2_RTL        = $(patsubst rtl/%,$(ECO2_DIR)/rtl/%,$(TOP_RTL))
ECO2_MACROS     = $(TOP_MACROS)
ECO2_BLACKBOXES = $(TOP_BLACKBOXES)
ECO2_PARAMETERS =

$(ECO2_DIR)/synth.sha: $(ECO2_DIR)/sources.done FORCE
	$(call synth_stamp,$(ECO2_RTL) $(wildcard constraints/guillemot_cti/*.sdc constraints/guillemot_cti_spare/*.sdc) $(SYNTH_TOOL_FILES))

$(ECO2_SYNTH_DIR)/guillemot_cti.v: $(ECO2_DIR)/synth.sha
	$(call synthesize,ECO2)

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH_DIR)/guillemot_cti.v

# TESTBENCHES
# The released testbench with ECO 2's extended run, on ECO 2's RTL, and the
# same bench on the spare base's RTL, where the extended run must fail. The
# reset window sweep runs in both modes on ECO 2's RTL, and must fail in
# functional mode on the base.
ECO2_BENCH_SOURCES = $(patsubst tb/%,$(ECO2_DIR)/tb/%,$(BENCH_SOURCES))
ECO2_BASE_BENCH_SOURCES = $(patsubst tb/%,$(ECO2_DIR)/base/tb/%,$(BENCH_SOURCES))
ECO2_BASE_DESIGN = $(ECO2_DIR)/base/guillemot_cti_base.json

.PHONY: eco2-bench eco2-base-bench eco2-window-bench eco2-base-window-bench eco2-function
eco2-bench: $(ECO2_DIR)/sources.done
	$(MAKE) bench BENCH_DESIGN=designs/guillemot_cti_eco2.json BENCH_DIR=$(ECO2_DIR)/bench \
	  BENCH_SOURCES="$(ECO2_BENCH_SOURCES)"

$(ECO2_BASE_DESIGN): designs/guillemot_cti_eco2.json $(ECO2_DIR)/sources.done
	sed 's#build/eco2/#build/eco2/base/#g' $< > $@

eco2-base-bench: $(ECO2_BASE_DESIGN)
	@mkdir -p $(ECO2_DIR)/base_bench
	@grep "test=resets" $(BENCH_RUNS) > $(ECO2_DIR)/base_bench/runs.txt
	@if $(MAKE) bench BENCH_DESIGN=$(ECO2_BASE_DESIGN) BENCH_DIR=$(ECO2_DIR)/base_bench \
	  BENCH_SOURCES="$(ECO2_BASE_BENCH_SOURCES)" BENCH_RUNS=$(ECO2_DIR)/base_bench/runs.txt; then \
	  echo "ECO2 BASE BENCH FAIL: the extended run passes on the spare base"; exit 1; \
	else \
	  echo "ECO2 BASE BENCH PASS: the extended run fails on the spare base, as it must"; \
	fi

WINDOW_SOURCES = tb/bench_report.sv tb/ahb_master.sv tb/reset_window_tb.sv
WINDOW_RTL = $(filter-out %/guillemot_tb.sv %/bench_report.sv %/guillemot_model.sv %/link_transmitter.sv %/ahb_master.sv, \
  $(shell python3 -c "import json; d=json.load(open('designs/guillemot_cti_eco2.json')); print(' '.join(d['files'] + d['bench']['files']))")) \
  rtl/models/fakeregfile_128x64.v rtl/models/fakeregfile_64x64.v $(BENCH_KIT_CELLS)
define window_bench
mkdir -p $(1)
$(VERILATE) --binary --timing -j $(BENCH_JOBS) $(BENCH_WARNINGS) --top-module reset_window_tb \
  -Mdir $(1)/obj -o reset_window_tb $(addprefix $(2)/,$(WINDOW_SOURCES)) \
  $(patsubst build/eco2/%,$(2)/%,$(WINDOW_RTL)) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

eco2-window-bench: $(ECO2_DIR)/sources.done
	$(call window_bench,$(ECO2_DIR)/window_bench,$(ECO2_DIR))
	$(call run_list,$(ECO2_DIR)/window_bench,$(ECO2_DIR)/window_bench/obj/reset_window_tb,tests/cases/eco2_window_runs.txt)

eco2-base-window-bench: $(ECO2_DIR)/sources.done
	$(call window_bench,$(ECO2_DIR)/base_window_bench,$(ECO2_DIR)/base)
	@grep "mode=functional" tests/cases/eco2_window_runs.txt > $(ECO2_DIR)/base_window_bench/runs.txt
	@if $(MAKE) -s eco2-run-base-window; then \
	  echo "ECO2 BASE WINDOW FAIL: the sweep passes on the spare base"; exit 1; \
	else \
	  echo "ECO2 BASE WINDOW PASS: the sweep fails on the spare base in functional mode, as it must"; \
	fi

.PHONY: eco2-run-base-window
eco2-run-base-window:
	$(call run_list,$(ECO2_DIR)/base_window_bench,$(ECO2_DIR)/base_window_bench/obj/reset_window_tb,$(ECO2_DIR)/base_window_bench/runs.txt)

eco2-function: eco2-bench eco2-base-bench eco2-window-bench eco2-base-window-bench
	$(SIGNOFF) run signoff/guillemot_cti_eco2.toml --only lock,design,bench --out $(ECO2_DIR)/function

# LAYOUT
# A stage on the spare base's final top, in a flow variant of its own whose
# final report and GDS merge are the stock ones. The script reconnects the
# spares by query, routes the touched nets in ECO 1's held route, and fails
# on a cell added, removed, moved or resized, on more than 100 nets routed
# again, on a timing or limit miss, or on a violation left by the router.
ECO2_RESULTS = $(SPARE_DIR)/guillemot_cti/orfs/results/asap7/guillemot_cti/eco2
ECO2_LOGS    = $(SPARE_DIR)/guillemot_cti/orfs/logs/asap7/guillemot_cti/eco2
ECO2_REPORTS = $(SPARE_DIR)/guillemot_cti/orfs/reports/asap7/guillemot_cti/eco2
ECO2_LAYOUT_INPUTS = $(SPARE_TOP_FINAL_DIR)/guillemot_cti.def $(LAYOUT_DIR)/eco2.mk \
  $(LAYOUT_DIR)/scripts/eco2.tcl $(LAYOUT_DIR)/scripts/eco1_held_route.tcl $(LAYOUT_DIR)/scripts/scan_common.tcl \
  $(ECO1_ROUTER_HOOKS)

$(ECO2_DIR)/layout.sha: FORCE
	$(call stamp,$(ECO2_LAYOUT_INPUTS))

# The stock flow runs in the spare base's build with its settings.
ECO2_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_DIR)/guillemot_cti_spare/config.mk \
  WORK_HOME=$(SPARE_DIR)/guillemot_cti/orfs OPENROAD_EXE=$(ROUTER) NUM_CORES=$(LAYOUT_CORES) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" TOP_NETLIST=$(SPARE_DIR)/guillemot_cti/synth/guillemot_cti.v \
  TOP_SDC=$(REPO_DIR)/constraints/guillemot_cti_spare/flow.sdc \
  PARTITION_VIEWS=$(SPARE_DIR)/link_partition/views PARTITION_GDS=$(SPARE_DIR)/link_partition/final/link_partition.gds \
  FLOW_VARIANT=eco2

$(ECO2_FINAL_DIR)/guillemot_cti.def: $(ECO2_DIR)/layout.sha
	test -f $(SPARE_TOP_FINAL_DIR)/guillemot_cti.def || { echo "Build the spare base first: make spare-final-top"; exit 1; }
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS) $(dir $@)
	mkdir -p $(ECO2_RESULTS) $(dir $@)
	cp $(SPARE_TOP_FINAL_DIR)/guillemot_cti.odb $(ECO2_RESULTS)/6_0_start.odb
	cp $(SPARE_TOP_FINAL_DIR)/guillemot_cti.sdc $(ECO2_RESULTS)/6_0_start.sdc
	cp $(SPARE_TOP_FINAL_DIR)/guillemot_cti.spef $(ECO2_RESULTS)/6_0_start.spef
	$(ECO2_ORFS) RUN_SCRIPT=$(LAYOUT_DIR)/scripts/eco2.tcl RUN_LOG_NAME_STEM=6_0_eco2 run || true
	grep -E "^ECO2" $(ECO2_LOGS)/6_0_eco2.log
	test -f $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/6_0_start.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	$(ECO2_ORFS) do-6_report do-gds
	cp $(ECO2_RESULTS)/6_final.odb $(dir $@)guillemot_cti.odb
	cp $(ECO2_RESULTS)/6_final.spef $(dir $@)guillemot_cti.spef
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(dir $@)guillemot_cti.sdc
	cp $(ECO2_RESULTS)/6_final.v $(dir $@)guillemot_cti.v
	cp $(ECO2_RESULTS)/6_final.gds $(dir $@)guillemot_cti.gds
	cp $(ECO2_REPORTS)/eco2.rpt $(dir $@)
	$(call write_def,$(ECO2_RESULTS)/6_final.odb,$@.tmp)
	! grep -q "^ECO2 MISS" $(ECO2_LOGS)/6_0_eco2.log
	mv $@.tmp $@

.PHONY: eco2-top
eco2-top: $(ECO2_FINAL_DIR)/guillemot_cti.def

# OWN CHECKS ON ECO 2'S TOP
# The routed checks of the base with ECO 2's top in place of the base's,
# the spare map, which now shows the spares in use, and the top's shares.
# Their records go to runs/checks/eco2.
ECO2_FLAT = CHECK_STAGE=final CHECK_BUILD=$(SPARE_DIR)/own_checks_eco2 CHECK_RECORD=$(REPO_DIR)/runs/checks/eco2 \
  CHECK_DEF_guillemot_cti=$(ECO2_FINAL_DIR)/guillemot_cti.def \
  CHECK_SPEF_link_partition=$(SPARE_PARTITION_FINAL_DIR)/link_partition.spef \
  FLAT_PARTITION_NETLIST=$(SPARE_PARTITION_FINAL_DIR)/link_partition.v \
  FLAT_PARTITION_SPEF=$(SPARE_PARTITION_FINAL_DIR)/link_partition.spef \
  FLAT_TOP_NETLIST=$(ECO2_FINAL_DIR)/guillemot_cti.v FLAT_TOP_SPEF=$(ECO2_FINAL_DIR)/guillemot_cti.spef

.PHONY: eco2-checks eco2-handoff pictures-spare
eco2-checks: eco2-top
	status=0; \
	for check in $(ECO1_CHECKS) check-spares check-port-shares; do \
	  $(MAKE) $$check $(SPARE_SETTINGS) $(ECO2_FLAT) || status=1; \
	done; exit $$status

# HAND-OFF
# The base's views come from make spare-handoff. ECO 2's top is handed off
# with the base's partition, into a folder of its own.
eco2-handoff: eco2-top
	$(MAKE) handoff $(SPARE_SETTINGS) TOP_FINAL_DIR=$(ECO2_FINAL_DIR) \
	  HANDOFF_DIR=$(SPARE_DIR)/handoff_eco2 HANDOFF_WORK=$(SPARE_DIR)/handoff_eco2_work

# PICTURES
# The base's two levels and ECO 2's top, drawn into doc/layout/. The
# pictures are generated files, committed with this target.
pictures-spare: eco2-top
	$(MAKE) pictures $(SPARE_SETTINGS)
	PICTURE_DEF=$(ECO2_FINAL_DIR)/guillemot_cti.def PICTURE_RESOLUTION=0.5 \
	  PICTURE_LEFS=$(SPARE_DIR)/link_partition/views/link_partition.lef \
	  PICTURE_PNG=$(PICTURE_DIR)/top_eco2_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(LAYOUT_DIR)/scripts/save_picture.tcl > $(SPARE_DIR)/pictures_eco2.log 2>&1
