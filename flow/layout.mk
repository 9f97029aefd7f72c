# LAYOUT FLOW
# Included by the root Makefile after tools/tools.mk, which names the router
# in ROUTER. Each stage depends on a stamp holding the sha256 of its inputs,
# so a stage is redone when their content changes, never for a new date.
LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR   := $(abspath $(LAYOUT_DIR)/..)
BUILD_DIR  ?= $(REPO_DIR)/build
export LAYOUT_DIR

LAYOUT_CORES ?= 4
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# The netlist is copied in by the stage recipe, so the stock flow is told not
# to synthesize it (-o). The SDC is sourced from its own folder rather than
# copied, because it sources its parts relative to itself.
# A flow variant's settings stand in LEVEL$(CONFIG_SUFFIX)/config.mk, which
# includes the level's own and sets only what differs.
CONFIG_SUFFIX ?=
level_configs = $(sort $(LAYOUT_DIR)/$(1)/config.mk $(LAYOUT_DIR)/$(1)$(CONFIG_SUFFIX)/config.mk)

define orfs
$(if $(ROUTER),,$(error ROUTER is not set: include tools/tools.mk first))
$(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_DIR)/$(1)$(CONFIG_SUFFIX)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1)/orfs \
  OPENROAD_EXE=$(ROUTER) NUM_CORES=$(LAYOUT_CORES) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  -o $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
  -o $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.sdc \
  $(2)
endef

# A stamp is written under the shell's process number and renamed over the old
# one only when its content differs: make signoff runs makes side by side.
define stamp
mkdir -p $(dir $@)
sha256sum $(1) > $@.tmp.$$$$ && { cmp -s $@.tmp.$$$$ $@ || mv -f $@.tmp.$$$$ $@; }; rm -f $@.tmp.$$$$
endef

define copy_inputs
rm -rf $(BUILD_DIR)/$(1)/orfs
mkdir -p $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base
cp $(2) $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v
echo "source $(3)" > $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.sdc
endef

define write_def
DESIGN_DB=$(1) DESIGN_DEF=$(2) $(ROUTER) -exit $(LAYOUT_DIR)/scripts/write_def.tcl
endef

# PARTITION
PARTITION_NETLIST ?= $(BUILD_DIR)/link_partition/synth/link_partition.v
# The layout reads flow.sdc, the functional mode with the test pins left free
PARTITION_SDC     ?= $(REPO_DIR)/constraints/link_partition$(CONFIG_SUFFIX)/flow.sdc
PARTITION_RESULTS  = $(BUILD_DIR)/link_partition/orfs/results/asap7/link_partition/base
export PARTITION_NETLIST PARTITION_SDC

# A flow variant names the shared files that its settings read in
# LAYOUT_EXTRA_INPUTS.
LAYOUT_EXTRA_INPUTS ?=

PARTITION_FLOORPLAN_INPUTS = $(PARTITION_NETLIST) $(LAYOUT_EXTRA_INPUTS) \
  $(sort $(wildcard $(dir $(PARTITION_SDC))*.sdc $(REPO_DIR)/constraints/link_partition/*.sdc)) \
  $(LAYOUT_DIR)/layout.mk $(call level_configs,link_partition) \
  $(wildcard $(LAYOUT_DIR)/link_partition$(CONFIG_SUFFIX)/*.tcl) \
  $(addprefix $(LAYOUT_DIR)/scripts/,check_constraints.tcl partition_outline.tcl \
    scan_common.tcl scan_swap.tcl partition_pins.tcl partition_macros.tcl check_macros.tcl \
    partition_ties.tcl partition_pdn.tcl check_power.tcl)
PARTITION_PLACE_INPUTS = $(BUILD_DIR)/link_partition/floorplan.sha \
  $(addprefix $(LAYOUT_DIR)/scripts/,scan_stitch.tcl check_legal.tcl write_def.tcl)
PARTITION_CTS_INPUTS = $(BUILD_DIR)/link_partition/place.sha \
  $(addprefix $(LAYOUT_DIR)/scripts/,cts_pre.tcl cts_post.tcl)
PARTITION_ROUTE_INPUTS = $(BUILD_DIR)/link_partition/cts.sha \
  $(addprefix $(LAYOUT_DIR)/scripts/,final_corners.tcl)

$(BUILD_DIR)/link_partition/floorplan.sha: $(PARTITION_NETLIST) FORCE
	$(call stamp,$(PARTITION_FLOORPLAN_INPUTS))

$(BUILD_DIR)/link_partition/place.sha: $(BUILD_DIR)/link_partition/floorplan.sha FORCE
	$(call stamp,$(PARTITION_PLACE_INPUTS))

$(BUILD_DIR)/link_partition/cts.sha: $(BUILD_DIR)/link_partition/place.sha FORCE
	$(call stamp,$(PARTITION_CTS_INPUTS))

$(BUILD_DIR)/link_partition/route.sha: $(BUILD_DIR)/link_partition/cts.sha FORCE
	$(call stamp,$(PARTITION_ROUTE_INPUTS))

$(PARTITION_RESULTS)/2_floorplan.odb: $(BUILD_DIR)/link_partition/floorplan.sha
	$(call copy_inputs,link_partition,$(PARTITION_NETLIST),$(PARTITION_SDC))
	$(call orfs,link_partition,floorplan)
	mkdir -p $(BUILD_DIR)/link_partition/floorplan
	$(call write_def,$@,$(BUILD_DIR)/link_partition/floorplan/link_partition.def)

$(BUILD_DIR)/link_partition/place/link_partition.def: $(BUILD_DIR)/link_partition/place.sha $(PARTITION_RESULTS)/2_floorplan.odb
	rm -f $(PARTITION_RESULTS)/3_*
	$(call orfs,link_partition,place)
	mkdir -p $(dir $@)
	$(call write_def,$(PARTITION_RESULTS)/3_place.odb,$@)

$(PARTITION_RESULTS)/4_cts.odb: $(BUILD_DIR)/link_partition/cts.sha $(BUILD_DIR)/link_partition/place/link_partition.def
	rm -f $(PARTITION_RESULTS)/4_*
	$(call orfs,link_partition,cts)
	mkdir -p $(BUILD_DIR)/link_partition/cts
	$(call write_def,$@,$(BUILD_DIR)/link_partition/cts/link_partition.def)

# Routing, fill, the final reports and the GDS run as one stock stage. The
# final DEF and netlist are copied out beside the placed ones.
$(BUILD_DIR)/link_partition/route/link_partition.def: $(BUILD_DIR)/link_partition/route.sha $(PARTITION_RESULTS)/4_cts.odb
	rm -f $(PARTITION_RESULTS)/5_* $(PARTITION_RESULTS)/6_*
	$(call orfs,link_partition,finish)
	mkdir -p $(dir $@)
	cp $(PARTITION_RESULTS)/6_final.v $(dir $@)link_partition.v
	cp $(PARTITION_RESULTS)/6_final.gds $(dir $@)link_partition.gds
	$(call write_def,$(PARTITION_RESULTS)/6_final.odb,$@)

# The route writes congestion.rpt only where it overflows, so the macro-end
# usage report is the target.
$(BUILD_DIR)/link_partition/congestion/macro_ends.rpt: $(BUILD_DIR)/link_partition/place/link_partition.def \
  $(addprefix $(LAYOUT_DIR)/scripts/,partition_groute.tcl congestion_map.py)
	mkdir -p $(dir $@)
	DESIGN_DB=$(PARTITION_RESULTS)/3_place.odb CONGESTION_DIR=$(dir $@) \
	  $(ROUTER) -exit $(LAYOUT_DIR)/scripts/partition_groute.tcl > $(dir $@)global_route.log
	python3 $(LAYOUT_DIR)/scripts/congestion_map.py $(dir $@)link_partition.guide \
	  $(dir $@)link_partition.def $(dir $@)horizontal_usage.png > $@.tmp
	mv $@.tmp $@

$(BUILD_DIR)/link_partition/place/timing.log: $(BUILD_DIR)/link_partition/place/link_partition.def \
  $(addprefix $(LAYOUT_DIR)/scripts/,report_timing.tcl read_corner.tcl)
	DESIGN_DB=$(PARTITION_RESULTS)/3_place.odb LEVEL_SDC=$(PARTITION_SDC) REPORT_DIR=$(dir $@) \
	  REPORT_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	  $(ROUTER) -exit $(LAYOUT_DIR)/scripts/report_timing.tcl > $@.tmp
	mv $@.tmp $@

# PARTITION VIEWS
# The views come from the routed partition with its extracted parasitics and
# propagated clocks. CI sets PARTITION_VIEW_STAGE to place: the views then
# come from the placed partition with ideal clocks and estimated wires, which
# serve the top's placement and early sign-off but no sign-off.
# Each corner's Liberty is written in a session of its own, from a copy of
# the constraints without set_driving_cell, because the model would count
# the port driver into every arc.
PARTITION_VIEWS = $(BUILD_DIR)/link_partition/views
PARTITION_VIEW_STAGE ?= route
ifeq ($(PARTITION_VIEW_STAGE),place)
PARTITION_VIEW_INPUT = $(BUILD_DIR)/link_partition/place/link_partition.def
PARTITION_VIEW_DB    = $(PARTITION_RESULTS)/3_place.odb
PARTITION_VIEW_SPEF  =
else ifeq ($(PARTITION_ECO),1)
PARTITION_VIEW_INPUT = $(PARTITION_FINAL_DIR)/link_partition.def
PARTITION_VIEW_DB    = $(PARTITION_FINAL_DIR)/link_partition.odb
PARTITION_VIEW_SPEF  = $(PARTITION_FINAL_DIR)/link_partition.spef
else
PARTITION_VIEW_INPUT = $(BUILD_DIR)/link_partition/route/link_partition.def
PARTITION_VIEW_DB    = $(PARTITION_RESULTS)/6_final.odb
PARTITION_VIEW_SPEF  = $(PARTITION_RESULTS)/6_final.spef
endif
$(BUILD_DIR)/link_partition/views.stage: FORCE
	mkdir -p $(dir $@)
	echo $(PARTITION_VIEW_STAGE) > $@.tmp.$$$$ && { cmp -s $@.tmp.$$$$ $@ || mv -f $@.tmp.$$$$ $@; }; rm -f $@.tmp.$$$$

# The views are written to a folder of their own and only those whose content
# changed replace the old ones, because the stock flow decides by file dates
# whether the top's floorplan is out of date, and the views are among its
# inputs.
PARTITION_VIEWS_DONE = $(BUILD_DIR)/link_partition/views.done
$(PARTITION_VIEWS_DONE): $(PARTITION_VIEW_INPUT) $(BUILD_DIR)/link_partition/views.stage \
  $(addprefix $(LAYOUT_DIR)/scripts/,write_views.tcl read_corner.tcl)
	rm -rf $(PARTITION_VIEWS).new && mkdir -p $(PARTITION_VIEWS).new/sdc
	cp -r $(sort $(REPO_DIR)/constraints/link_partition $(patsubst %/,%,$(dir $(PARTITION_SDC)))) $(PARTITION_VIEWS).new/sdc/
	sed -i '/^ *set_driving_cell/d' $(PARTITION_VIEWS).new/sdc/*/*.sdc
	for corner in slow typical fast; do \
	  DESIGN_DB=$(PARTITION_VIEW_DB) VIEW_SPEF="$(PARTITION_VIEW_SPEF)" \
	    VIEW_CORNER=$$corner VIEW_DIR=$(PARTITION_VIEWS).new \
	    VIEW_SDC=$(PARTITION_VIEWS).new/sdc/$(notdir $(patsubst %/,%,$(dir $(PARTITION_SDC))))/$(notdir $(PARTITION_SDC)) \
	    $(ROUTER) -exit $(LAYOUT_DIR)/scripts/write_views.tcl || exit 1; \
	done
	mkdir -p $(PARTITION_VIEWS)
	rsync -rc --delete $(PARTITION_VIEWS).new/ $(PARTITION_VIEWS)/
	rm -rf $(PARTITION_VIEWS).new
	touch $@

# TOP
TOP_NETLIST ?= $(BUILD_DIR)/guillemot_cti/synth/guillemot_cti.v
TOP_SDC     ?= $(REPO_DIR)/constraints/guillemot_cti$(CONFIG_SUFFIX)/flow.sdc
TOP_RESULTS  = $(BUILD_DIR)/guillemot_cti/orfs/results/asap7/guillemot_cti/base
# With PARTITION_ECO set to 1 (flow/eco.mk) the partition's final results
# come from its ECO stage, and the top reads those.
PARTITION_ROUTED = $(if $(filter 1,$(PARTITION_ECO)),$(PARTITION_FINAL_DIR),$(BUILD_DIR)/link_partition/route)
PARTITION_GDS = $(PARTITION_ROUTED)/link_partition.gds
export TOP_NETLIST TOP_SDC PARTITION_VIEWS PARTITION_GDS

TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(LAYOUT_EXTRA_INPUTS) \
  $(sort $(wildcard $(dir $(TOP_SDC))*.sdc $(REPO_DIR)/constraints/guillemot_cti/*.sdc)) \
  $(addprefix $(PARTITION_VIEWS)/,link_partition.lef link_partition_slow.lib link_partition_fast.lib) \
  $(LAYOUT_DIR)/layout.mk $(call level_configs,guillemot_cti) \
  $(sort $(LAYOUT_DIR)/guillemot_cti/pre_floorplan.tcl $(wildcard $(LAYOUT_DIR)/guillemot_cti$(CONFIG_SUFFIX)/*.tcl)) \
  $(addprefix $(LAYOUT_DIR)/scripts/,check_constraints.tcl top_outline.tcl scan_common.tcl \
    scan_swap.tcl top_pins.tcl top_macros.tcl check_macros.tcl top_pdn.tcl check_power.tcl)
TOP_PLACE_INPUTS = $(BUILD_DIR)/guillemot_cti/floorplan.sha \
  $(addprefix $(LAYOUT_DIR)/scripts/,scan_stitch.tcl check_legal.tcl write_def.tcl)
TOP_CTS_INPUTS = $(BUILD_DIR)/guillemot_cti/place.sha \
  $(addprefix $(LAYOUT_DIR)/scripts/,cts_pre.tcl cts_post.tcl)
# The partition's GDS carries the time it was written, so its routed DEF
# stands for it here.
TOP_ROUTE_INPUTS = $(BUILD_DIR)/guillemot_cti/cts.sha $(PARTITION_ROUTED)/link_partition.def \
  $(addprefix $(LAYOUT_DIR)/scripts/,top_groute.tcl top_layer_rc.tcl final_corners.tcl)

$(BUILD_DIR)/guillemot_cti/floorplan.sha: $(TOP_NETLIST) $(PARTITION_VIEWS_DONE) FORCE
	$(call stamp,$(TOP_FLOORPLAN_INPUTS))

$(BUILD_DIR)/guillemot_cti/place.sha: $(BUILD_DIR)/guillemot_cti/floorplan.sha FORCE
	$(call stamp,$(TOP_PLACE_INPUTS))

$(BUILD_DIR)/guillemot_cti/cts.sha: $(BUILD_DIR)/guillemot_cti/place.sha FORCE
	$(call stamp,$(TOP_CTS_INPUTS))

$(BUILD_DIR)/guillemot_cti/route.sha: $(BUILD_DIR)/guillemot_cti/cts.sha FORCE
	$(call stamp,$(TOP_ROUTE_INPUTS))

$(TOP_RESULTS)/2_floorplan.odb: $(BUILD_DIR)/guillemot_cti/floorplan.sha
	$(call copy_inputs,guillemot_cti,$(TOP_NETLIST),$(TOP_SDC))
	$(call orfs,guillemot_cti,floorplan)
	mkdir -p $(BUILD_DIR)/guillemot_cti/floorplan
	$(call write_def,$@,$(BUILD_DIR)/guillemot_cti/floorplan/guillemot_cti.def)

$(BUILD_DIR)/guillemot_cti/place/guillemot_cti.def: $(BUILD_DIR)/guillemot_cti/place.sha $(TOP_RESULTS)/2_floorplan.odb
	rm -f $(TOP_RESULTS)/3_*
	$(call orfs,guillemot_cti,place)
	mkdir -p $(dir $@)
	$(call write_def,$(TOP_RESULTS)/3_place.odb,$@)

$(TOP_RESULTS)/4_cts.odb: $(BUILD_DIR)/guillemot_cti/cts.sha $(BUILD_DIR)/guillemot_cti/place/guillemot_cti.def
	rm -f $(TOP_RESULTS)/4_*
	$(call orfs,guillemot_cti,cts)
	mkdir -p $(BUILD_DIR)/guillemot_cti/cts
	$(call write_def,$@,$(BUILD_DIR)/guillemot_cti/cts/guillemot_cti.def)

$(BUILD_DIR)/guillemot_cti/route/guillemot_cti.def: $(BUILD_DIR)/guillemot_cti/route.sha $(TOP_RESULTS)/4_cts.odb
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call orfs,guillemot_cti,finish)
	mkdir -p $(dir $@)
	cp $(TOP_RESULTS)/6_final.v $(dir $@)guillemot_cti.v
	cp $(TOP_RESULTS)/6_final.gds $(dir $@)guillemot_cti.gds
	$(call write_def,$(TOP_RESULTS)/6_final.odb,$@)

$(BUILD_DIR)/guillemot_cti/place/timing.log: $(BUILD_DIR)/guillemot_cti/place/guillemot_cti.def \
  $(addprefix $(LAYOUT_DIR)/scripts/,report_timing.tcl read_corner.tcl)
	DESIGN_DB=$(TOP_RESULTS)/3_place.odb LEVEL_SDC=$(TOP_SDC) REPORT_DIR=$(dir $@) \
	  REPORT_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_VIEWS)/link_partition_slow.lib" \
	  $(ROUTER) -exit $(LAYOUT_DIR)/scripts/report_timing.tcl > $@.tmp
	mv $@.tmp $@

# CHECKS
FLOORPLAN_CHECK = $(LAYOUT_DIR)/../scripts/check_floorplan.tcl
check_floorplan = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_CONFIG="$(call level_configs,$(1))" \
  CHECK_LEFS=$(PARTITION_VIEWS)/link_partition.lef \
  $(ROUTER) -exit $(FLOORPLAN_CHECK)

# EARLY SIGN-OFF
# CI places the top when TOP_EARLY_STAGE is place. With synth, the top is
# judged on its netlist, with the partition views that its sign-off
# configuration names.
SIGNOFF ?= signoff
TOP_EARLY_STAGE ?= place
PARTITION_DEF = $(BUILD_DIR)/link_partition/place/link_partition.def
TOP_DEF       = $(BUILD_DIR)/guillemot_cti/place/guillemot_cti.def
TOP_EARLY_INPUT = $(if $(filter synth,$(TOP_EARLY_STAGE)),$(TOP_NETLIST) $(PARTITION_VIEWS_DONE),$(TOP_DEF))

.PHONY: floorplan-partition place-partition timing-partition congestion-partition cts-partition \
  route-partition views-partition \
  floorplan-top place-top timing-top cts-top route-top early-partition early-top check-floorplan FORCE
floorplan-partition: $(PARTITION_RESULTS)/2_floorplan.odb
place-partition: $(PARTITION_DEF)
timing-partition: $(BUILD_DIR)/link_partition/place/timing.log
congestion-partition: $(BUILD_DIR)/link_partition/congestion/macro_ends.rpt
cts-partition: $(PARTITION_RESULTS)/4_cts.odb
route-partition: $(BUILD_DIR)/link_partition/route/link_partition.def
views-partition: $(PARTITION_VIEWS_DONE)
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_DEF)
timing-top: $(BUILD_DIR)/guillemot_cti/place/timing.log
cts-top: $(TOP_RESULTS)/4_cts.odb
route-top: $(BUILD_DIR)/guillemot_cti/route/guillemot_cti.def

early-partition: $(PARTITION_DEF)
	$(SIGNOFF) run $(REPO_DIR)/signoff/link_partition$(CONFIG_SUFFIX).toml -j $(LAYOUT_CORES) \
	  --out $(BUILD_DIR)/link_partition/early --early $<

early-top: $(TOP_EARLY_INPUT)
	$(SIGNOFF) run $(REPO_DIR)/signoff/guillemot_cti$(CONFIG_SUFFIX).toml -j $(LAYOUT_CORES) \
	  --out $(BUILD_DIR)/guillemot_cti/early --early $<

# Both levels are checked before the target fails, so one run shows every
# miss. The top is checked only where its DEF has been built.
check-floorplan: $(PARTITION_DEF) $(if $(filter place,$(TOP_EARLY_STAGE)),$(TOP_DEF))
	status=0; \
	$(call check_floorplan,link_partition,$(PARTITION_DEF)) || status=1; \
	if [ -f $(TOP_DEF) ]; then \
	  $(call check_floorplan,guillemot_cti,$(TOP_DEF)) || status=1; \
	fi; \
	exit $$status

FORCE:
