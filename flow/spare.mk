# SPARE BASE
# Included by the root Makefile after flow/grade_1g2.mk. The spare base is
# release 1.2's function (release 1.0's RTL and testbench with ECO 1's
# patches) with the alignment time-out, laid out again from synthesis at the
# released clocks, with spare cells at both levels, the partition's port
# budgets taken from the top and rx_data timed from the clock at the pin.
# Every stage is the released one, run by a second make in build/spare with
# the settings below. The base's constraints and flow settings stand in the
# _spare folders beside the released ones.
SPARE_DIR     = $(BUILD_DIR)/spare
SPARE_PATCHES = eco/eco1_rtl.patch eco/eco1_tb.patch eco/realign_rtl.patch eco/realign_tb.patch

# The released pin places are the grade's generated lists, and the spare
# cell script is shared by both levels, so both join the stage stamps.
SPARE_LAYOUT_INPUTS = $(LAYOUT_DIR)/scripts/spare_cells.tcl \
  $(LAYOUT_DIR)/link_partition_1g2/released_pins.tcl $(LAYOUT_DIR)/guillemot_cti_1g2/released_pins.tcl

SPARE_SETTINGS = BUILD_DIR=$(SPARE_DIR) CONFIG_SUFFIX=_spare RTL_DIR=$(SPARE_DIR)/rtl \
  PARTITION_NETLIST=$(SPARE_DIR)/link_partition/synth/link_partition.v \
  PARTITION_SDC=$(REPO_DIR)/constraints/link_partition_spare/flow.sdc \
  TOP_NETLIST=$(SPARE_DIR)/guillemot_cti/synth/guillemot_cti.v \
  TOP_SDC=$(REPO_DIR)/constraints/guillemot_cti_spare/flow.sdc \
  PARTITION_FINAL_DIR=$(SPARE_DIR)/link_partition/final TOP_FINAL_DIR=$(SPARE_DIR)/guillemot_cti/final \
  CHECK_RECORD=$(REPO_DIR)/runs/checks/spare \
  LAYOUT_EXTRA_INPUTS="$(SPARE_LAYOUT_INPUTS)" PARTITION_ECO=1

# PATCHED SOURCES
$(SPARE_DIR)/sources.sha: FORCE
	$(call stamp,$(sort $(wildcard rtl/*/*.v tb/*)) $(SPARE_PATCHES))

# build/spare/unmended holds the same sources without the time-out, on which
# the realign run's short-orbit case must fail.
SPARE_UNMENDED_DIR = $(SPARE_DIR)/unmended

$(SPARE_DIR)/sources.done: $(SPARE_DIR)/sources.sha
	rm -rf $(SPARE_DIR)/rtl $(SPARE_DIR)/tb $(SPARE_UNMENDED_DIR)
	mkdir -p $(SPARE_UNMENDED_DIR)
	cp -r rtl tb $(SPARE_DIR)/
	cp -r rtl tb $(SPARE_UNMENDED_DIR)/
	for patch in $(SPARE_PATCHES); do \
	  patch -p1 -d $(SPARE_DIR) --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	for patch in $(filter-out eco/realign_rtl.patch,$(SPARE_PATCHES)); do \
	  patch -p1 -d $(SPARE_UNMENDED_DIR) --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

.PHONY: spare-sources
spare-sources: $(SPARE_DIR)/sources.done

# ANY TARGET ON THE BASE
# make spare-TARGET runs TARGET in build/spare, for example
# spare-place-partition, spare-final-top or spare-check-routed.
spare-%: $(SPARE_DIR)/sources.done
	$(MAKE) $* $(SPARE_SETTINGS)

# OWN CHECKS
# The released routed checks on the base's final levels, with their records
# in runs/checks/spare, then the spare map, the top's shares of the
# partition's port paths and the self-tests of both checks.
SPARE_FLAT = CHECK_STAGE=final \
  CHECK_SPEF_link_partition=$(SPARE_DIR)/link_partition/final/link_partition.spef \
  FLAT_PARTITION_NETLIST=$(SPARE_DIR)/link_partition/final/link_partition.v \
  FLAT_PARTITION_SPEF=$(SPARE_DIR)/link_partition/final/link_partition.spef \
  FLAT_TOP_NETLIST=$(SPARE_DIR)/guillemot_cti/final/guillemot_cti.v \
  FLAT_TOP_SPEF=$(SPARE_DIR)/guillemot_cti/final/guillemot_cti.spef

.PHONY: spare-checks spare-layouts
spare-layouts: $(SPARE_DIR)/sources.done
	$(MAKE) final-partition views-partition final-top $(SPARE_SETTINGS)

spare-checks: spare-layouts
	status=0; \
	$(MAKE) check-routed $(SPARE_SETTINGS) || status=1; \
	for check in check-spares check-spares-selftest check-port-shares check-port-shares-selftest; do \
	  $(MAKE) $$check $(SPARE_SETTINGS) $(SPARE_FLAT) || status=1; \
	done; exit $$status

# ALIGNMENT TIME-OUT
# The base's testbench on the RTL without the time-out. Only the realign run
# is made, and the target passes only when that run fails.
SPARE_UNMENDED_DESIGN = $(SPARE_UNMENDED_DIR)/guillemot_cti_unmended.json
SPARE_UNMENDED_BENCH_SOURCES = $(patsubst tb/%,$(SPARE_UNMENDED_DIR)/tb/%,$(BENCH_SOURCES))

$(SPARE_UNMENDED_DESIGN): designs/guillemot_cti_spare.json $(SPARE_DIR)/sources.done
	sed 's#build/spare/#build/spare/unmended/#g' $< > $@

.PHONY: spare-unmended-bench
spare-unmended-bench: $(SPARE_UNMENDED_DESIGN)
	@mkdir -p $(SPARE_UNMENDED_DIR)/bench
	@grep "test=realign" $(BENCH_RUNS) > $(SPARE_UNMENDED_DIR)/bench/runs.txt
	@if $(MAKE) bench BENCH_DESIGN=$(SPARE_UNMENDED_DESIGN) BENCH_DIR=$(SPARE_UNMENDED_DIR)/bench \
	  BENCH_SOURCES="$(SPARE_UNMENDED_BENCH_SOURCES)" BENCH_RUNS=$(SPARE_UNMENDED_DIR)/bench/runs.txt; then \
	  echo "SPARE UNMENDED BENCH FAIL: the realign run passes without the alignment time-out"; exit 1; \
	else \
	  echo "SPARE UNMENDED BENCH PASS: the realign run fails without the alignment time-out, as it must"; \
	fi

# FUNCTION IN CI
.PHONY: spare-function
spare-function: spare-unmended-bench
	status=0; \
	for config in link_partition_spare guillemot_cti_spare; do \
	  $(SIGNOFF) run signoff/$$config.toml --only lock,design,bench --out $(SPARE_DIR)/function/$$config || status=1; \
	done; exit $$status
