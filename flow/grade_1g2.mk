# SPEED GRADE 1.2 GHZ
# Included by the root Makefile after flow/eco1.mk. The grade is release
# 1.2's function, the released RTL and testbench with ECO 1's patches and
# the grade's own, laid out again from synthesis at clk_core 831.6 ps and
# rx_clk 2328.7 ps. Every stage is the released one, run by a second make in
# build/1g2 with the settings below. The grade's constraints and flow
# settings stand in the _1g2 folders beside the released ones.
GRADE_DIR     = $(BUILD_DIR)/1g2
GRADE_PATCHES = eco/eco1_rtl.patch eco/eco1_tb.patch $(wildcard eco/grade_1g2_rtl.patch) eco/grade_1g2_tb.patch

# The released make exports its own netlist, constraint and final folders,
# so the grade names its own.
GRADE_SETTINGS = BUILD_DIR=$(GRADE_DIR) CONFIG_SUFFIX=_1g2 RTL_DIR=$(GRADE_DIR)/rtl \
  PARTITION_NETLIST=$(GRADE_DIR)/link_partition/synth/link_partition.v \
  PARTITION_SDC=$(REPO_DIR)/constraints/link_partition_1g2/flow.sdc \
  TOP_NETLIST=$(GRADE_DIR)/guillemot_cti/synth/guillemot_cti.v \
  TOP_SDC=$(REPO_DIR)/constraints/guillemot_cti_1g2/flow.sdc \
  PARTITION_FINAL_DIR=$(GRADE_DIR)/link_partition/final TOP_FINAL_DIR=$(GRADE_DIR)/guillemot_cti/final \
  CHECK_RECORD=$(REPO_DIR)/runs/checks/1g2 \
  CHECK_CORE_PERIOD_NS=0.8316 CHECK_RX_PERIOD_NS=2.3287 \
  PHY_PERIOD_PS=2328.7 PHY_UNCERTAINTY_PS=69.9 BENCH_PERIOD_NS=0.8316

# PATCHED SOURCES
$(GRADE_DIR)/sources.sha: FORCE
	$(call stamp,$(sort $(wildcard rtl/*/*.v tb/*)) $(GRADE_PATCHES))

$(GRADE_DIR)/sources.done: $(GRADE_DIR)/sources.sha
	rm -rf $(GRADE_DIR)/rtl $(GRADE_DIR)/tb
	mkdir -p $(GRADE_DIR)
	cp -r rtl tb $(GRADE_DIR)/
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 -d $(GRADE_DIR) --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

.PHONY: grade-1g2-sources
grade-1g2-sources: $(GRADE_DIR)/sources.done

# ANY TARGET AT THE GRADE
# make grade-1g2-TARGET runs TARGET in build/1g2, for example
# grade-1g2-place-partition, grade-1g2-final-top or grade-1g2-check-routed.
grade-1g2-%: $(GRADE_DIR)/sources.done
	$(MAKE) $* $(GRADE_SETTINGS)

# TESTBENCHES
# The released testbench with the grade's skew run, at the grade's clocks.
GRADE_BENCH_SOURCES = $(patsubst tb/%,$(GRADE_DIR)/tb/%,$(BENCH_SOURCES))
GRADE_PARTITION_BENCH_SOURCES = $(patsubst tb/%,$(GRADE_DIR)/tb/%,$(PARTITION_BENCH_SOURCES))

.PHONY: grade-1g2-bench grade-1g2-bench-partition grade-1g2-function
grade-1g2-bench: $(GRADE_DIR)/sources.done
	$(MAKE) bench BENCH_DESIGN=designs/guillemot_cti_1g2.json BENCH_DIR=$(GRADE_DIR)/bench \
	  BENCH_SOURCES="$(GRADE_BENCH_SOURCES)" BENCH_PERIOD_NS=0.8316

grade-1g2-bench-partition: $(GRADE_DIR)/sources.done
	$(MAKE) bench-partition PARTITION_BENCH_DESIGN=designs/link_partition_1g2.json \
	  PARTITION_BENCH_DIR=$(GRADE_DIR)/partition_bench \
	  PARTITION_BENCH_SOURCES="$(GRADE_PARTITION_BENCH_SOURCES)" BENCH_PERIOD_NS=0.8316

grade-1g2-function: $(GRADE_DIR)/sources.done
	status=0; \
	for config in link_partition_1g2 guillemot_cti_1g2; do \
	  $(SIGNOFF) run signoff/$$config.toml --only lock,design,bench --out $(GRADE_DIR)/function/$$config || status=1; \
	done; exit $$status

# RELEASED PIN PLACES
# The grade's pins stand where release 1.0's are. The two place lists are
# generated from release 1.0's final DEFs and committed.
.PHONY: grade-1g2-pins
grade-1g2-pins: final-partition final-top
	for level in link_partition guillemot_cti; do \
	  def=$(BUILD_DIR)/$$level/final/$$level.def; \
	  python3 scripts/pins_from_def.py $$def \
	    --source "release 1.0's $$level, DEF sha256 $$(sha256sum $$def | cut -c1-8)" \
	    > $(LAYOUT_DIR)/$${level}_1g2/released_pins.tcl || exit 1; \
	done
