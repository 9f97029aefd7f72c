# TOP-LEVEL TESTBENCH

BENCH_DIR ?= build/bench
BENCH_TOP := guillemot_tb
BENCH_SOURCES := tb/bench_report.sv tb/guillemot_model.sv tb/link_transmitter.sv tb/ahb_master.sv tb/guillemot_tb.sv
BENCH_DESIGN ?= designs/guillemot_cti.json
BENCH_KIT_CELLS ?= $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
BENCH_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))") \
  rtl/models/fakeregfile_128x64.v rtl/models/fakeregfile_64x64.v $(BENCH_KIT_CELLS)
BENCH_RUNS := tests/cases/bench_runs.txt
BENCH_PERIOD_NS ?= 0.891
BENCH_JOBS ?= 4
BENCH_WARNINGS := -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN

.PHONY: bench bench-build bench-selftest

bench-build: $(BENCH_DIR)/obj/$(BENCH_TOP)

$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_SOURCES) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	$(VERILATE) --binary --timing -j $(BENCH_JOBS) $(BENCH_WARNINGS) --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $(BENCH_SOURCES) $(BENCH_RTL)

# $(call run_list,DIR,PROGRAM,RUNS) runs PROGRAM once for each line of RUNS,
# with its log in DIR. Every run must end on BENCH PASS. The total time is
# printed because all runs together must stay under 40 seconds.
define run_list
@failed=0; total_start=$$(date +%s%N); \
while read -r args; do \
  [ -z "$$args" ] && continue; \
  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
  start=$$(date +%s%N); \
  $(2) $$args +period_ns=$(BENCH_PERIOD_NS) > $(1)/$$name.log 2>&1; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  if grep -q "BENCH FAIL" $(1)/$$name.log || \
     [ "$$(grep -v '^- ' $(1)/$$name.log | tail -n 1)" != "BENCH PASS" ]; then \
    echo "FAIL $$name ($$milliseconds ms)"; grep -m 1 "BENCH FAIL" $(1)/$$name.log; failed=1; \
  else \
    echo "pass $$name ($$milliseconds ms)"; \
  fi; \
done < $(3); \
echo "all runs: $$(( ($$(date +%s%N) - total_start) / 1000000 )) ms"; \
exit $$failed
endef

bench: bench-build
	$(call run_list,$(BENCH_DIR),$(BENCH_DIR)/obj/$(BENCH_TOP),$(BENCH_RUNS))

bench-selftest:
	@mkdir -p $(BENCH_DIR)
	$(VERILATE) --binary --timing -j $(BENCH_JOBS) $(BENCH_WARNINGS) --top-module link_selftest \
	  -Mdir $(BENCH_DIR)/selftest -o link_selftest \
	  tb/bench_report.sv tb/guillemot_model.sv tb/link_transmitter.sv tb/link_selftest.sv
	$(BENCH_DIR)/selftest/link_selftest | tee $(BENCH_DIR)/selftest.log | grep -q "^BENCH PASS"

# PARTITION TESTBENCH
# The hardened partition on its own, with the bench playing the top at its
# ports.
PARTITION_BENCH_DIR ?= build/partition_bench
PARTITION_BENCH_TOP := partition_tb
PARTITION_BENCH_SOURCES := tb/bench_report.sv tb/guillemot_model.sv tb/link_transmitter.sv tb/partition_tb.sv
PARTITION_BENCH_DESIGN ?= designs/link_partition.json
PARTITION_BENCH_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(PARTITION_BENCH_DESIGN)'))['files']))") \
  rtl/models/fakeregfile_64x64.v $(BENCH_KIT_CELLS)
PARTITION_BENCH_RUNS := tests/cases/partition_runs.txt

.PHONY: bench-partition bench-partition-build

bench-partition-build: $(PARTITION_BENCH_DIR)/obj/$(PARTITION_BENCH_TOP)

$(PARTITION_BENCH_DIR)/obj/$(PARTITION_BENCH_TOP): $(PARTITION_BENCH_SOURCES) $(PARTITION_BENCH_RTL)
	@mkdir -p $(PARTITION_BENCH_DIR)
	$(VERILATE) --binary --timing -j $(BENCH_JOBS) $(BENCH_WARNINGS) --top-module $(PARTITION_BENCH_TOP) \
	  -Mdir $(PARTITION_BENCH_DIR)/obj -o $(PARTITION_BENCH_TOP) $(PARTITION_BENCH_SOURCES) $(PARTITION_BENCH_RTL)

bench-partition: bench-partition-build
	$(call run_list,$(PARTITION_BENCH_DIR),$(PARTITION_BENCH_DIR)/obj/$(PARTITION_BENCH_TOP),$(PARTITION_BENCH_RUNS))
