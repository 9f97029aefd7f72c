# GATE-LEVEL BENCH OF ECO 2
# The extended resets run on the final netlists, with the base's partition
# netlist under both tops. The cell models have no delays, so these runs
# check the function of the netlists and not their timing.
ECO2_NETLIST_DIR   = $(ECO2_DIR)/netlist_bench
ECO2_NETLIST_CELLS = $(ECO2_NETLIST_DIR)/cells/cells.f
ECO2_NETLIST_RUNS  = $(ECO2_NETLIST_DIR)/runs.txt
ECO2_NETLIST_LIMIT_S ?= 900

# Fill, tap and decap cells have no model, so their instances are dropped.
strip_physical = awk '/^ *(TAPCELL|FILLER|DECAP)/ { skip = 1 } skip { skip = !/;/; next } 1' $(1) > $(2)

# $(call netlist_bench_build,DIR,TB_DIR,TOP_NETLIST)
# The cell list comes from the own checks' rule, run in a make of its own
# with its build folder moved here.
define netlist_bench_build
mkdir -p $(1)
$(call strip_physical,$(3),$(1)/guillemot_cti.v)
$(call strip_physical,$(SPARE_PARTITION_FINAL_DIR)/link_partition.v,$(1)/link_partition.v)
$(MAKE) -s $(ECO2_NETLIST_CELLS) CHECK_BUILD=$(ECO2_NETLIST_DIR)
@start=$$(date +%s); \
$(VERILATE) --binary --timing -j $(BENCH_JOBS) $(BENCH_WARNINGS) --top-module $(BENCH_TOP) \
  -Mdir $(1)/obj -o $(BENCH_TOP) $(patsubst tb/%,$(2)/%,$(BENCH_SOURCES)) \
  $(1)/guillemot_cti.v $(1)/link_partition.v -f $(ECO2_NETLIST_CELLS) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }; \
echo "compile $(notdir $(1)): $$(( $$(date +%s) - start )) s"
endef

$(ECO2_NETLIST_DIR)/base/obj/$(BENCH_TOP): $(SPARE_TOP_FINAL_DIR)/guillemot_cti.v \
  $(SPARE_PARTITION_FINAL_DIR)/link_partition.v $(ECO2_DIR)/sources.done
	$(call netlist_bench_build,$(ECO2_NETLIST_DIR)/base,$(ECO2_DIR)/base/tb,$<)

$(ECO2_NETLIST_DIR)/eco2/obj/$(BENCH_TOP): $(ECO2_FINAL_DIR)/guillemot_cti.v \
  $(SPARE_PARTITION_FINAL_DIR)/link_partition.v $(ECO2_DIR)/sources.done
	$(call netlist_bench_build,$(ECO2_NETLIST_DIR)/eco2,$(ECO2_DIR)/tb,$<)

$(ECO2_NETLIST_RUNS): $(BENCH_RUNS)
	@mkdir -p $(dir $@)
	grep "test=resets" $< > $@

# RUNS
# A run that stops without a BENCH FAIL line, by a crash or the time limit,
# is no proof that the base misses the fix, so the base target fails then.
.PHONY: eco2-netlist-bench eco2-base-netlist-bench eco2-run-base-netlist
eco2-netlist-bench: $(ECO2_NETLIST_DIR)/eco2/obj/$(BENCH_TOP) $(ECO2_NETLIST_RUNS)
	$(call run_list,$(ECO2_NETLIST_DIR)/eco2,timeout $(ECO2_NETLIST_LIMIT_S) $<,$(ECO2_NETLIST_RUNS))

eco2-base-netlist-bench: $(ECO2_NETLIST_DIR)/base/obj/$(BENCH_TOP) $(ECO2_NETLIST_RUNS)
	@if $(MAKE) -s eco2-run-base-netlist; then \
	  echo "ECO2 BASE NETLIST BENCH FAIL: the extended run passes on the spare base's netlists"; exit 1; \
	elif ! grep -q "BENCH FAIL" $(ECO2_NETLIST_DIR)/base/test=*.log; then \
	  echo "ECO2 BASE NETLIST BENCH FAIL: the run stopped without a failed check"; exit 1; \
	else \
	  echo "ECO2 BASE NETLIST BENCH PASS: the extended run fails on the spare base's netlists, as it must"; \
	fi

eco2-run-base-netlist:
	$(call run_list,$(ECO2_NETLIST_DIR)/base,timeout $(ECO2_NETLIST_LIMIT_S) $(ECO2_NETLIST_DIR)/base/obj/$(BENCH_TOP),$(ECO2_NETLIST_RUNS))
