# SYNTHESIS
# Included by the root Makefile after tools/tools.mk, which holds the
# synthesis command. Each netlist depends on a stamp holding the sha256 of its
# inputs, so it is rebuilt when their content changes, never for a new date.
SYNTH_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR     ?= $(abspath $(SYNTH_MK_DIR)/..)
BUILD_DIR    ?= $(REPO_DIR)/build

define synth_stamp
mkdir -p $(dir $@)
sha256sum $(1) > $@.tmp.$$$$ && { cmp -s $@.tmp.$$$$ $@ || mv -f $@.tmp.$$$$ $@; }; rm -f $@.tmp.$$$$
endef

SYNTH_TOOL_FILES = $(REPO_DIR)/tools/tools.mk $(REPO_DIR)/tools/synth.tcl $(SYNTH_MK_DIR)/synth.mk

# A flow variant, such as a speed grade, reads a patched copy of the RTL and
# its own constraints folder beside the released one.
RTL_DIR       ?= rtl
CONFIG_SUFFIX ?=
COMMON_RTL = $(sort $(wildcard $(RTL_DIR)/common/*.v))

# Synthesis reads the functional mode. The layout reads flow.sdc, which
# leaves the test pins free.

# PARTITION
PARTITION_TOP        = link_partition
PARTITION_SYNTH_DIR  = $(BUILD_DIR)/link_partition/synth
PARTITION_SYNTH_SDC  = constraints/link_partition$(CONFIG_SUFFIX)/func.sdc
PARTITION_SDC_FILES  = $(sort $(wildcard constraints/link_partition/*.sdc constraints/link_partition$(CONFIG_SUFFIX)/*.sdc))
PARTITION_RTL        = $(COMMON_RTL) $(sort $(wildcard $(RTL_DIR)/partition/*.v))
PARTITION_MACROS     = fakeregfile_64x64
PARTITION_BLACKBOXES =
PARTITION_PARAMETERS =

$(BUILD_DIR)/link_partition/synth.sha: FORCE
	$(call synth_stamp,$(PARTITION_RTL) $(PARTITION_SDC_FILES) $(SYNTH_TOOL_FILES))

$(PARTITION_SYNTH_DIR)/link_partition.v: $(BUILD_DIR)/link_partition/synth.sha
	$(call synthesize,PARTITION)

.PHONY: synth-partition
synth-partition: $(PARTITION_SYNTH_DIR)/link_partition.v

# Three links a partition, for the cell count that decides between three and
# four. It lacks the gearbox that three links would need.
THREE_LINKS_TOP        = link_partition
THREE_LINKS_SYNTH_DIR  = $(BUILD_DIR)/link_partition/synth_three_links
THREE_LINKS_SYNTH_SDC  = $(PARTITION_SYNTH_SDC)
THREE_LINKS_RTL        = $(PARTITION_RTL)
THREE_LINKS_MACROS     = $(PARTITION_MACROS)
THREE_LINKS_BLACKBOXES =
THREE_LINKS_PARAMETERS = LINKS_PER_PARTITION=3

.PHONY: synth-partition-three-links
synth-partition-three-links:
	$(call synthesize,THREE_LINKS)

# TOP
# The partitions are black boxes here. Their own netlists are built above.
TOP_TOP        = guillemot_cti
TOP_SYNTH_DIR  = $(BUILD_DIR)/guillemot_cti/synth
TOP_SYNTH_SDC  = constraints/guillemot_cti$(CONFIG_SUFFIX)/func.sdc
TOP_SDC_FILES  = $(sort $(wildcard constraints/guillemot_cti/*.sdc constraints/guillemot_cti$(CONFIG_SUFFIX)/*.sdc))
TOP_RTL        = $(COMMON_RTL) $(sort $(wildcard $(RTL_DIR)/partition/*.v)) $(sort $(wildcard $(RTL_DIR)/top/*.v))
TOP_MACROS     = fakeregfile_128x64
TOP_BLACKBOXES = link_partition
TOP_PARAMETERS =

$(BUILD_DIR)/guillemot_cti/synth.sha: FORCE
	$(call synth_stamp,$(TOP_RTL) $(TOP_SDC_FILES) $(SYNTH_TOOL_FILES))

$(TOP_SYNTH_DIR)/guillemot_cti.v: $(BUILD_DIR)/guillemot_cti/synth.sha
	$(call synthesize,TOP)

.PHONY: synth-top
synth-top: $(TOP_SYNTH_DIR)/guillemot_cti.v
