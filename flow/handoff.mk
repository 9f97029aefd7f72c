# HAND-OFF VIEWS
# Included by the root Makefile after the layout, the final stage and the own
# checks. Each level's views are written into build/handoff/LEVEL from the
# final results of that level, and they are written again when the content of
# those results, of the constraints or of the scripts changes.
HANDOFF_DIR  ?= $(BUILD_DIR)/handoff
HANDOFF_WORK ?= $(BUILD_DIR)/handoff_work
PARTITION_FINAL_DIR ?= $(BUILD_DIR)/link_partition/final
TOP_FINAL_DIR       ?= $(BUILD_DIR)/guillemot_cti/final
HANDOFF_SCRIPTS = $(REPO_DIR)/scripts
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift

# The final stage writes the default folders. Folders given on the command
# line are read as they stand, and no final stage runs for them.
HANDOFF_FINAL_PARTITION ?= $(if $(filter $(BUILD_DIR)/link_partition/final,$(PARTITION_FINAL_DIR)),final-partition)
HANDOFF_FINAL_TOP       ?= $(if $(filter $(BUILD_DIR)/guillemot_cti/final,$(TOP_FINAL_DIR)),final-top)

HANDOFF_SCRIPT_FILES = $(LAYOUT_DIR)/handoff.mk $(LAYOUT_DIR)/scripts/read_corner.tcl \
  $(addprefix $(HANDOFF_SCRIPTS)/,handoff_abstract.tcl handoff_lef.py handoff_libraries.tcl handoff_views.tcl \
    handoff_hold.tcl handoff_clock_insertion.tcl check_hold_buffers.tcl read_level.tcl read_flat.tcl)
handoff_inputs = $(addprefix $(2)/$(1).,odb def v gds spef sdc) \
  $(sort $(wildcard $(REPO_DIR)/constraints/$(1)/*.sdc $(REPO_DIR)/constraints/$(1)$(CONFIG_SUFFIX)/*.sdc)) \
  $(HANDOFF_SCRIPT_FILES)

# Every file a level hands off. The target fails if one is missing or empty.
handoff_files = $(1).gds $(1).v $(1)_pg.v $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(1).spef $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc sdc/$(mode).sdc) $(1)_hold.rpt \
  $(if $(filter guillemot_cti,$(1)),$(1)_clock_insertion.rpt)

# $(call handoff_level,LEVEL,FINAL_DIR) writes every view of LEVEL. A flow
# variant's SDC sources the released parts from the folder beside its own,
# so that folder is copied beside sdc/. The
# sessions run one after the other, and each writes a log in the work folder.
define handoff_level
rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
mkdir -p $(HANDOFF_DIR)/$(1)/sdc $(HANDOFF_WORK)/$(1)
cp $(2)/$(1).gds $(2)/$(1).v $(2)/$(1).spef $(HANDOFF_DIR)/$(1)/
cp $(REPO_DIR)/constraints/$(1)$(CONFIG_SUFFIX)/*.sdc $(HANDOFF_DIR)/$(1)/sdc/
$(if $(CONFIG_SUFFIX),cp -r $(REPO_DIR)/constraints/$(1) $(HANDOFF_DIR)/$(1)/)
sed '/^ *set_driving_cell/d' $(2)/$(1).sdc > $(HANDOFF_WORK)/$(1)/$(1).sdc
export HANDOFF_LEVEL=$(1) HANDOFF_DB=$(2)/$(1).odb HANDOFF_SPEF=$(2)/$(1).spef \
  HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_WORK_DIR=$(HANDOFF_WORK)/$(1) \
  HANDOFF_PARTITION_DIR=$(HANDOFF_DIR)/link_partition HANDOFF_SDC_DIR=$(HANDOFF_DIR)/$(1)/sdc; \
status=0; \
$(ROUTER) -threads $(TOOL_THREADS) -exit $(HANDOFF_SCRIPTS)/handoff_abstract.tcl \
  > $(HANDOFF_WORK)/$(1)/abstract.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(1)/abstract.log; exit 1; }; \
python3 $(HANDOFF_SCRIPTS)/handoff_lef.py $(HANDOFF_WORK)/$(1)/$(1).bloated.lef \
  $(HANDOFF_WORK)/$(1)/$(1).outline $(HANDOFF_DIR)/$(1)/$(1).lef || exit 1; \
for corner in $(HANDOFF_CORNERS); do \
  HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/$(1).sdc \
    $(ROUTER) -threads $(TOOL_THREADS) -exit $(HANDOFF_SCRIPTS)/handoff_views.tcl \
    > $(HANDOFF_WORK)/$(1)/views_$$corner.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(1)/views_$$corner.log; exit 1; }; \
done; \
for mode in $(HANDOFF_MODES); do \
  for corner in $(HANDOFF_CORNERS); do \
    log=$(HANDOFF_WORK)/$(1)/hold_$${mode}_$$corner.log; \
    if [ $$corner = slow ]; then flat=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc; else flat=; fi; \
    env HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $${flat:+HANDOFF_FLAT_SDC=$$flat} \
      $(ROUTER) -threads $(TOOL_THREADS) -exit $(HANDOFF_SCRIPTS)/handoff_hold.tcl > $$log 2>&1 || status=1; \
    grep -qE "^HOLD SLACK (PASS|FAIL)" $$log || { echo "no hold result in $$log"; status=1; }; \
    grep -E "^(FIGURE|  |HOLD)" $$log >> $(HANDOFF_WORK)/$(1)/hold_slack.txt; \
  done; \
done; \
$(MAKE) --no-print-directory check-hold-buffers CHECK_LEVELS=$(1) CHECK_DEF_$(1)=$(2)/$(1).def \
  CHECK_BUILD=$(HANDOFF_WORK)/$(1) CHECK_RECORD=$(HANDOFF_WORK)/$(1) \
  PARTITION_VIEWS=$(HANDOFF_DIR)/link_partition > $(HANDOFF_WORK)/$(1)/hold_buffers_make.log 2>&1 || status=1; \
{ echo "HOLD SLACK BY MODE AND CORNER (extracted parasitics, propagated clocks)"; \
  cat $(HANDOFF_WORK)/$(1)/hold_slack.txt; echo; \
  echo "HOLD BUFFERS (make check-hold-buffers on $(1).def)"; \
  cat $(HANDOFF_WORK)/$(1)/hold_buffers_$(1).txt; } > $(HANDOFF_DIR)/$(1)/$(1)_hold.rpt; \
exit $$status
endef

# Clock insertion from the top's ports, flat across both levels, at the slow
# and fast corners.
define handoff_clock_insertion
for corner in slow fast; do \
  LAYOUT_DIR=$(LAYOUT_DIR) CHECK_CORNER=$$corner HANDOFF_SDC_DIR=$(HANDOFF_DIR)/guillemot_cti/sdc \
    FLAT_PARTITION_NETLIST=$(PARTITION_FINAL_DIR)/link_partition.v FLAT_PARTITION_SPEF=$(PARTITION_FINAL_DIR)/link_partition.spef \
    FLAT_TOP_NETLIST=$(TOP_FINAL_DIR)/guillemot_cti.v FLAT_TOP_SPEF=$(TOP_FINAL_DIR)/guillemot_cti.spef \
    $(ROUTER) -threads $(TOOL_THREADS) -exit $(HANDOFF_SCRIPTS)/handoff_clock_insertion.tcl \
    > $(HANDOFF_WORK)/guillemot_cti/clock_insertion_$$corner.log 2>&1 || exit 1; \
  grep -E "^(CLOCK|FIGURE|  )" $(HANDOFF_WORK)/guillemot_cti/clock_insertion_$$corner.log; \
done > $(HANDOFF_DIR)/guillemot_cti/guillemot_cti_clock_insertion.rpt
endef

# $(call handoff_list,LEVEL) fails on a missing or empty view and lists the
# views with their sizes.
define handoff_list
cd $(HANDOFF_DIR)/$(1) && for file in $(call handoff_files,$(1)); do \
  [ -s $$file ] || { echo "missing or empty: $(HANDOFF_DIR)/$(1)/$$file"; exit 1; }; \
done; \
stat -c '%s %n' $(call handoff_files,$(1)) > files.txt.tmp && mv files.txt.tmp files.txt
endef

$(HANDOFF_WORK)/link_partition.sha: $(HANDOFF_FINAL_PARTITION) FORCE
	$(call stamp,$(call handoff_inputs,link_partition,$(PARTITION_FINAL_DIR)))

$(HANDOFF_WORK)/guillemot_cti.sha: $(HANDOFF_FINAL_TOP) FORCE
	$(call stamp,$(call handoff_inputs,guillemot_cti,$(TOP_FINAL_DIR)))

$(HANDOFF_DIR)/link_partition/files.txt: $(HANDOFF_WORK)/link_partition.sha
	$(call handoff_level,link_partition,$(PARTITION_FINAL_DIR))
	$(call handoff_list,link_partition)

# The top is timed with the partition's hand-off models.
$(HANDOFF_DIR)/guillemot_cti/files.txt: $(HANDOFF_WORK)/guillemot_cti.sha $(HANDOFF_DIR)/link_partition/files.txt
	$(call handoff_level,guillemot_cti,$(TOP_FINAL_DIR))
	$(handoff_clock_insertion)
	$(call handoff_list,guillemot_cti)

# READ-BACK CHECK
# The timer reads each Liberty, SDC and SPEF with the netlist, against the
# kit's slow cells unpacked outside the repository, and the layout reader
# reads each LEF and GDS. A level passes only on its PASS line.
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CELLS = $(HANDOFF_WORK)/cells_slow
$(HANDOFF_CELLS)/cells.done:
	mkdir -p $(dir $@)
	for file in $(ASAP7_LIB_DIR)/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) zcat $$file > $(dir $@)$$name ;; *) cp $$file $(dir $@) ;; esac; \
	done
	touch $@

# $(call handoff_check,LEVEL,FOLDER,LOG) reads back one level's views.
handoff_check = { HANDOFF_LEVEL=$(1) HANDOFF_LEVEL_DIR=$(2) HANDOFF_CELL_DIR=$(HANDOFF_CELLS) \
    HANDOFF_PARTITION_DIR=$(HANDOFF_DIR)/link_partition sta -no_init -exit $(HANDOFF_SCRIPTS)/handoff_check.tcl \
    2>&1 | grep -E "^(ok|FAIL|HANDOFF|Error)"; \
  $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/handoff_check_layout.py $(1) $(2) 2>&1; } > $(3); \
  cat $(3); grep -q "^HANDOFF TIMING VIEWS PASS" $(3) && grep -q "^HANDOFF LAYOUT VIEWS PASS" $(3)

.PHONY: handoff handoff-partition handoff-top handoff-check handoff-check-damaged
handoff-partition: $(HANDOFF_DIR)/link_partition/files.txt
handoff-top: $(HANDOFF_DIR)/guillemot_cti/files.txt

handoff-check: $(HANDOFF_DIR)/link_partition/files.txt $(HANDOFF_DIR)/guillemot_cti/files.txt $(HANDOFF_CELLS)/cells.done
	@status=0; \
	for level in link_partition guillemot_cti; do \
	  $(call handoff_check,$$level,$(HANDOFF_DIR)/$$level,$(HANDOFF_DIR)/$$level/check.log) || status=1; \
	done; exit $$status

handoff: handoff-check
	@for level in link_partition guillemot_cti; do cat $(HANDOFF_DIR)/$$level/files.txt; done

# DAMAGED COPIES
# A copy of the partition's views with five of them cut short must fail the
# read-back, and each cut view must be named. The netlist stays whole, so
# that every failure points at its own file.
HANDOFF_DAMAGED = $(HANDOFF_WORK)/damaged/link_partition
HANDOFF_DAMAGED_VIEWS = link_partition.lef link_partition.gds link_partition_slow.lib \
  link_partition.spef link_partition_pg.v

handoff-check-damaged: $(HANDOFF_DIR)/link_partition/files.txt $(HANDOFF_CELLS)/cells.done
	@rm -rf $(HANDOFF_DAMAGED) && mkdir -p $(dir $(HANDOFF_DAMAGED))
	@cp -r $(HANDOFF_DIR)/link_partition $(HANDOFF_DAMAGED)
	@for view in $(HANDOFF_DAMAGED_VIEWS); do \
	  truncate -s $$(( $$(stat -c %s $(HANDOFF_DAMAGED)/$$view) / 2 )) $(HANDOFF_DAMAGED)/$$view; \
	done
	@if $(call handoff_check,link_partition,$(HANDOFF_DAMAGED),$(HANDOFF_DAMAGED)/check.log); then \
	  echo "The read-back passed on damaged views"; exit 1; \
	fi; \
	for view in $(HANDOFF_DAMAGED_VIEWS); do \
	  grep -q "^FAIL $$view:" $(HANDOFF_DAMAGED)/check.log || { echo "no failure named $$view"; exit 1; }; \
	done; \
	echo "The read-back failed on each of the $(words $(HANDOFF_DAMAGED_VIEWS)) damaged views"
