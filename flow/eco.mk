# FINAL RESULTS
# Included by the root Makefile after flow/layout.mk. Sign-off, the own
# checks and the hand-off read each level's final results from
# build/LEVEL/final. The partition's are its routed results. The top's come
# from an ECO stage on its routed database.
PARTITION_FINAL_DIR ?= $(BUILD_DIR)/link_partition/final
TOP_FINAL_DIR       ?= $(BUILD_DIR)/guillemot_cti/final
export PARTITION_FINAL_DIR TOP_FINAL_DIR

.PHONY: final-partition final-top eco-top
final-partition: $(PARTITION_FINAL_DIR)/link_partition.def
final-top: $(TOP_FINAL_DIR)/guillemot_cti.def
eco-top: final-top

# A flow variant can set PARTITION_ECO to 1, and the partition's final
# results then come from the ECO stage below, as the top's do.
PARTITION_ECO ?=
ifneq ($(PARTITION_ECO),1)
$(PARTITION_FINAL_DIR)/link_partition.def: $(BUILD_DIR)/link_partition/route/link_partition.def
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	cp $(PARTITION_RESULTS)/6_final.odb $(dir $@)link_partition.odb
	cp $(PARTITION_RESULTS)/6_final.spef $(dir $@)link_partition.spef
	cp $(PARTITION_RESULTS)/6_final.sdc $(dir $@)link_partition.sdc
	cp $(BUILD_DIR)/link_partition/route/link_partition.v $(dir $@)
	cp $(BUILD_DIR)/link_partition/route/link_partition.gds $(dir $@)
	cp $< $@
endif

# ECO ON THE ROUTED TOP
# The stage reads the routed database with its extracted parasitics at both
# corners, gives a stronger driver to each net with a pin over ECO_SLEW_SHARE
# of the slew limit (the kit's 320 ps) or over its capacitance limit,
# repairs setup and hold where they miss, legalizes
# the changed cells with every other cell held, routes their nets again and
# extracts once more. It runs in a flow variant of its own, whose final
# report and GDS merge are the stock ones. With nothing to repair it says so,
# and the routed database goes on unchanged. It writes eco.rpt with every
# cell that it added or resized, and fails if a limit or a slack still misses.
TOP_ECO_RESULTS = $(BUILD_DIR)/guillemot_cti/orfs/results/asap7/guillemot_cti/eco
TOP_ECO_LOGS    = $(BUILD_DIR)/guillemot_cti/orfs/logs/asap7/guillemot_cti/eco
TOP_ECO_REPORTS = $(BUILD_DIR)/guillemot_cti/orfs/reports/asap7/guillemot_cti/eco
TOP_ECO_INPUTS  = $(BUILD_DIR)/guillemot_cti/route.sha $(LAYOUT_DIR)/eco.mk $(LAYOUT_DIR)/scripts/eco.tcl

$(TOP_FINAL_DIR)/guillemot_cti.def: export ECO_SLEW_LIMIT = 320
$(TOP_FINAL_DIR)/guillemot_cti.def: export ECO_SLEW_SHARE = 0.95

$(BUILD_DIR)/guillemot_cti/eco.sha: $(BUILD_DIR)/guillemot_cti/route.sha FORCE
	$(call stamp,$(TOP_ECO_INPUTS))

$(TOP_FINAL_DIR)/guillemot_cti.def: $(BUILD_DIR)/guillemot_cti/eco.sha $(BUILD_DIR)/guillemot_cti/route/guillemot_cti.def
	rm -rf $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS) $(TOP_ECO_REPORTS) $(dir $@)
	mkdir -p $(TOP_ECO_RESULTS) $(dir $@)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_0_start.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/6_0_start.spef
	$(call orfs,guillemot_cti,FLOW_VARIANT=eco RUN_SCRIPT=$(LAYOUT_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run) || true
	grep -E "^ECO" $(TOP_ECO_LOGS)/6_0_eco.log
	grep -qE "^ECO: (nothing to fix|[0-9]+ cells added)" $(TOP_ECO_LOGS)/6_0_eco.log
	if grep -q "^ECO: nothing to fix" $(TOP_ECO_LOGS)/6_0_eco.log; then \
	  cp $(TOP_ECO_RESULTS)/6_0_start.odb $(TOP_ECO_RESULTS)/6_1_fill.odb; \
	fi
	cp $(TOP_ECO_RESULTS)/6_0_start.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(call orfs,guillemot_cti,FLOW_VARIANT=eco do-6_report do-gds)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(dir $@)guillemot_cti.odb
	cp $(TOP_ECO_RESULTS)/6_final.spef $(dir $@)guillemot_cti.spef
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(dir $@)guillemot_cti.sdc
	cp $(TOP_ECO_RESULTS)/6_final.v $(dir $@)guillemot_cti.v
	cp $(TOP_ECO_RESULTS)/6_final.gds $(dir $@)guillemot_cti.gds
	if [ -f $(TOP_ECO_REPORTS)/eco.rpt ]; then cp $(TOP_ECO_REPORTS)/eco.rpt $(dir $@); fi
	$(call write_def,$(TOP_ECO_RESULTS)/6_final.odb,$@.tmp)
	! grep -q "^ECO MISS" $(TOP_ECO_LOGS)/6_0_eco.log
	mv $@.tmp $@

# ECO ON THE ROUTED PARTITION
# The same stage on the routed partition, where PARTITION_ECO is 1.
ifeq ($(PARTITION_ECO),1)
PARTITION_ECO_RESULTS = $(BUILD_DIR)/link_partition/orfs/results/asap7/link_partition/eco
PARTITION_ECO_LOGS    = $(BUILD_DIR)/link_partition/orfs/logs/asap7/link_partition/eco
PARTITION_ECO_REPORTS = $(BUILD_DIR)/link_partition/orfs/reports/asap7/link_partition/eco
PARTITION_ECO_INPUTS  = $(BUILD_DIR)/link_partition/route.sha $(LAYOUT_DIR)/eco.mk $(LAYOUT_DIR)/scripts/eco.tcl

$(PARTITION_FINAL_DIR)/link_partition.def: export ECO_SLEW_LIMIT = 320
$(PARTITION_FINAL_DIR)/link_partition.def: export ECO_SLEW_SHARE = 0.95

$(BUILD_DIR)/link_partition/eco.sha: $(BUILD_DIR)/link_partition/route.sha FORCE
	$(call stamp,$(PARTITION_ECO_INPUTS))

$(PARTITION_FINAL_DIR)/link_partition.def: $(BUILD_DIR)/link_partition/eco.sha $(BUILD_DIR)/link_partition/route/link_partition.def
	rm -rf $(PARTITION_ECO_RESULTS) $(PARTITION_ECO_LOGS) $(PARTITION_ECO_REPORTS) $(dir $@)
	mkdir -p $(PARTITION_ECO_RESULTS) $(dir $@)
	cp $(PARTITION_RESULTS)/6_final.odb $(PARTITION_ECO_RESULTS)/6_0_start.odb
	cp $(PARTITION_RESULTS)/6_final.sdc $(PARTITION_ECO_RESULTS)/6_0_start.sdc
	cp $(PARTITION_RESULTS)/6_final.spef $(PARTITION_ECO_RESULTS)/6_0_start.spef
	$(call orfs,link_partition,FLOW_VARIANT=eco RUN_SCRIPT=$(LAYOUT_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run) || true
	grep -E "^ECO" $(PARTITION_ECO_LOGS)/6_0_eco.log
	grep -qE "^ECO: (nothing to fix|[0-9]+ cells added)" $(PARTITION_ECO_LOGS)/6_0_eco.log
	if grep -q "^ECO: nothing to fix" $(PARTITION_ECO_LOGS)/6_0_eco.log; then \
	  cp $(PARTITION_ECO_RESULTS)/6_0_start.odb $(PARTITION_ECO_RESULTS)/6_1_fill.odb; \
	fi
	cp $(PARTITION_ECO_RESULTS)/6_0_start.sdc $(PARTITION_ECO_RESULTS)/6_1_fill.sdc
	$(call orfs,link_partition,FLOW_VARIANT=eco do-6_report do-gds)
	cp $(PARTITION_ECO_RESULTS)/6_final.odb $(dir $@)link_partition.odb
	cp $(PARTITION_ECO_RESULTS)/6_final.spef $(dir $@)link_partition.spef
	cp $(PARTITION_ECO_RESULTS)/6_1_fill.sdc $(dir $@)link_partition.sdc
	cp $(PARTITION_ECO_RESULTS)/6_final.v $(dir $@)link_partition.v
	cp $(PARTITION_ECO_RESULTS)/6_final.gds $(dir $@)link_partition.gds
	if [ -f $(PARTITION_ECO_REPORTS)/eco.rpt ]; then cp $(PARTITION_ECO_REPORTS)/eco.rpt $(dir $@); fi
	$(call write_def,$(PARTITION_ECO_RESULTS)/6_final.odb,$@.tmp)
	! grep -q "^ECO MISS" $(PARTITION_ECO_LOGS)/6_0_eco.log
	mv $@.tmp $@
endif
