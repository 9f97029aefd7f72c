# Guillemot-CTI build. Results go to build/, which may be a link to a cache.

SHELL := /bin/bash

# The ASAP7 platform of OpenROAD-flow-scripts gives the cells, their models
# and the layout flow. Without it the benches and the layout fail later with
# missing modules or files, so stop here with the cause.
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: it names the flow folder of OpenROAD-flow-scripts, which holds the ASAP7 platform)
endif
.DEFAULT_GOAL := help

# Stage inputs are compared by content, so a fresh checkout reuses results.
# Each stamp is written to a file named by the shell's process number and
# renamed over the stamp only when its content differs, because make signoff
# runs several makes side by side that stamp the same stages.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $^ > $@.tmp.$$$$ && { cmp -s $@.tmp.$$$$ $@ || mv -f $@.tmp.$$$$ $@; }; rm -f $@.tmp.$$$$
endef

.PHONY: FORCE help

include tools/tools.mk
include flow/synth.mk
include flow/layout.mk
include flow/eco.mk
include flow/eco1.mk
include tb/bench.mk
include model/model.mk
include scripts/targets.mk
include flow/handoff.mk
include flow/grade_1g2.mk
include flow/spare.mk
include flow/eco2.mk
include flow/eco2_netlist.mk

# SIGN-OFF
SIGNOFF ?= signoff

.PHONY: lock signoff-function eco1-function early ci-test signoff

lock:
	$(SIGNOFF) lock

signoff-function:
	$(SIGNOFF) run signoff/guillemot_cti.toml --only lock,design,bench,coverage,mutants

early: early-partition early-top

# PHY CAPTURE FROM THE PORT
# Times rx_data from the rx_clk port with 0 and 350 ps of insertion on the
# capture clock alone, at the slow and fast corners.
PHY_CHECK_DIR = $(BUILD_DIR)/phy_check
PHY_CHECK_NETLIST ?= $(BUILD_DIR)/link_partition/synth/link_partition.v
PHY_CHECK_SPEF    ?=
PHY_PERIOD_PS      ?= 2495
PHY_UNCERTAINTY_PS ?= 74.9
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: check-phy-capture
check-phy-capture: $(PHY_CHECK_NETLIST)
	@for corner in SS FF; do \
	  mkdir -p $(PHY_CHECK_DIR)/$$corner; \
	  for file in $(ASAP7_NLDM)/asap7sc7p5t_*_{LVT,RVT,SLVT}_$${corner}_*.lib*; do \
	    name=$$(basename $$file .gz); \
	    case $$file in *.gz) zcat $$file > $(PHY_CHECK_DIR)/$$corner/$$name ;; *) cp $$file $(PHY_CHECK_DIR)/$$corner/ ;; esac; \
	  done; \
	done
	@failed=0; for corner in SS FF; do \
	  LIB_DIR=$(PHY_CHECK_DIR)/$$corner CORNER=$$corner NETLIST=$(PHY_CHECK_NETLIST) SPEF=$(PHY_CHECK_SPEF) \
	    PHY_PERIOD_PS=$(PHY_PERIOD_PS) PHY_UNCERTAINTY_PS=$(PHY_UNCERTAINTY_PS) \
	    sta -no_init -exit scripts/check_phy_capture.tcl > $(PHY_CHECK_DIR)/$$corner.log 2>&1 || failed=1; \
	  grep -E "^FIGURE|^PHY CAPTURE" $(PHY_CHECK_DIR)/$$corner.log; \
	done; exit $$failed

# The test command of CI. The partition testbench runs beside the top's, the
# speed grade's and the spare base's configurations check their design and
# testbench, ECO 2's benches run on ECO 2 and on the base,
# and the top is placed on views of the placed partition, so CI neither
# routes nor builds clock trees.
ci-test:
	$(MAKE) signoff-function bench-partition eco1-function grade-1g2-function spare-function eco2-function place-partition \
	  equivalence-partition early check-floorplan PARTITION_VIEW_STAGE=place

# ECO 1 in CI: the patches applied to a copy, then its design and testbench
eco1-function: eco1-unit-bench
	$(SIGNOFF) run signoff/guillemot_cti_eco1.toml --only lock,design,bench

# Every level from a clean checkout to GDS and through the top's ECO stage,
# ECO 1 on release 1.0's final top, the speed grade's two levels, the spare
# base's two levels and ECO 2 on its final top, the own checks on the final
# levels, on both ECOs' tops, on the grade and on the base, the whole
# sign-off of each configuration with the release bars, one after the other,
# and last the hand-off views of the partition, of ECO 1's top, of the grade,
# of the base and of ECO 2's top. Every step runs before the target fails, so
# one run shows every miss. SIGNOFF_FLAGS passes options to every run, such as --record after a
# change that moves the recorded figures.
SIGNOFF_FLAGS ?=
ROUTED_CHECKS = check-scan-shift check-reset-state check-hold-buffers check-clock-tree \
  check-flat-timing check-cell-mix check-floorplan check-phy-capture

.PHONY: check-routed
check-routed: final-top final-partition
	status=0; \
	for check in $(ROUTED_CHECKS); do \
	  $(MAKE) $$check CHECK_STAGE=final \
	    CHECK_SPEF_link_partition=$(PARTITION_FINAL_DIR)/link_partition.spef \
	    FLAT_PARTITION_NETLIST=$(PARTITION_FINAL_DIR)/link_partition.v \
	    FLAT_PARTITION_SPEF=$(PARTITION_FINAL_DIR)/link_partition.spef \
	    FLAT_TOP_NETLIST=$(TOP_FINAL_DIR)/guillemot_cti.v \
	    FLAT_TOP_SPEF=$(TOP_FINAL_DIR)/guillemot_cti.spef \
	    PHY_CHECK_NETLIST=$(PARTITION_FINAL_DIR)/link_partition.v \
	    PHY_CHECK_SPEF=$(PARTITION_FINAL_DIR)/link_partition.spef || status=1; \
	done; exit $$status

# LAYOUTS
# The released levels with ECO 1 and the grade's levels are built side by
# side, each make on its own four threads, with a log each in build/. The
# three sets of own checks run side by side too, and their logs are printed
# in order.
.PHONY: layouts layouts-released
layouts: final-top final-partition
layouts-released: layouts
	$(MAKE) eco1-top eco1-synth

SIGNOFF_CONFIGS = link_partition guillemot_cti guillemot_cti_eco1 link_partition_1g2 guillemot_cti_1g2 \
  link_partition_spare guillemot_cti_spare guillemot_cti_eco2
BUMP_CHECK_DEFS = $(TOP_FINAL_DIR)/guillemot_cti.def $(ECO1_FINAL_DIR)/guillemot_cti.def \
  $(GRADE_DIR)/guillemot_cti/final/guillemot_cti.def $(SPARE_DIR)/guillemot_cti/final/guillemot_cti.def \
  $(ECO2_FINAL_DIR)/guillemot_cti.def

signoff:
	status=0; mkdir -p $(BUILD_DIR); \
	$(MAKE) layouts-released > $(BUILD_DIR)/layouts_released.log 2>&1 & released=$$!; \
	$(MAKE) grade-1g2-layouts > $(BUILD_DIR)/layouts_grade_1g2.log 2>&1 & grade=$$!; \
	{ $(MAKE) spare-layouts && $(MAKE) eco2-top eco2-synth; } > $(BUILD_DIR)/layouts_spare.log 2>&1 & spare=$$!; \
	wait $$released || { tail -20 $(BUILD_DIR)/layouts_released.log; status=1; }; \
	wait $$grade || { tail -20 $(BUILD_DIR)/layouts_grade_1g2.log; status=1; }; \
	wait $$spare || { tail -20 $(BUILD_DIR)/layouts_spare.log; status=1; }; \
	for def in $(BUMP_CHECK_DEFS); do \
	  python3 scripts/bump_sources.py $$def | cmp -s - signoff/guillemot_cti.bumps.toml \
	    || { echo "The bump array does not match $$def: run make bumps"; status=1; }; \
	done; \
	$(MAKE) check-routed > $(BUILD_DIR)/checks_released.log 2>&1 & released=$$!; \
	$(MAKE) eco1-checks eco1-unit-bench > $(BUILD_DIR)/checks_eco1.log 2>&1 & eco=$$!; \
	$(MAKE) grade-1g2-check-routed > $(BUILD_DIR)/checks_grade_1g2.log 2>&1 & grade=$$!; \
	$(MAKE) spare-checks spare-unmended-bench eco2-checks eco2-function eco2-base-netlist-bench eco2-netlist-bench > $(BUILD_DIR)/checks_spare.log 2>&1 & spare=$$!; \
	wait $$released || status=1; wait $$eco || status=1; wait $$grade || status=1; wait $$spare || status=1; \
	cat $(BUILD_DIR)/checks_released.log $(BUILD_DIR)/checks_eco1.log $(BUILD_DIR)/checks_grade_1g2.log \
	  $(BUILD_DIR)/checks_spare.log; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --release $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) handoff-eco1 || status=1; \
	$(MAKE) grade-1g2-handoff || status=1; \
	$(MAKE) spare-handoff || status=1; \
	$(MAKE) eco2-handoff || status=1; \
	exit $$status

help:
	@echo "make bench | model | synth-partition | place-partition | route-partition | views-partition"
	@echo "     synth-top | place-top | route-top | early | check-floorplan | check-routed | ci-test | signoff"

# LAYOUT PICTURES
# The routed levels drawn from their DEFs into doc/layout/, for the README,
# with the flow variant's suffix in a variant's file names.
# The pictures are generated files, committed with this target.
PICTURE_DIR = doc/layout
.PHONY: pictures
pictures: final-top final-partition
	mkdir -p $(PICTURE_DIR)
	PICTURE_DEF=$(PARTITION_FINAL_DIR)/link_partition.def PICTURE_RESOLUTION=0.2 \
	  PICTURE_PNG=$(PICTURE_DIR)/partition$(CONFIG_SUFFIX)_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/scripts/save_picture.tcl > $(BUILD_DIR)/pictures_partition.log 2>&1
	PICTURE_DEF=$(TOP_FINAL_DIR)/guillemot_cti.def PICTURE_RESOLUTION=0.5 \
	  PICTURE_LEFS=$(PARTITION_VIEWS)/link_partition.lef \
	  PICTURE_PNG=$(PICTURE_DIR)/top$(CONFIG_SUFFIX)_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/scripts/save_picture.tcl > $(BUILD_DIR)/pictures_top.log 2>&1

# BUMP ARRAY
# The top's feed points for sign-off, generated and committed; the script
# fails if the routed top's M9 straps are not where it assumes them.
.PHONY: bumps
bumps: final-top
	python3 scripts/bump_sources.py $(TOP_FINAL_DIR)/guillemot_cti.def > signoff/guillemot_cti.bumps.toml.tmp
	mv signoff/guillemot_cti.bumps.toml.tmp signoff/guillemot_cti.bumps.toml
