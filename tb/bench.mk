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

# Every run must end on BENCH PASS. The total time is printed because all
# runs together must stay under 40 seconds.
bench: bench-build
	@failed=0; total_start=$$(date +%s%N); \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/obj/$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if grep -q "BENCH FAIL" $(BENCH_DIR)/$$name.log || \
	     [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "FAIL $$name ($$milliseconds ms)"; grep -m 1 "BENCH FAIL" $(BENCH_DIR)/$$name.log; failed=1; \
	  else \
	    echo "pass $$name ($$milliseconds ms)"; \
	  fi; \
	done < $(BENCH_RUNS); \
	echo "all runs: $$(( ($$(date +%s%N) - total_start) / 1000000 )) ms"; \
	exit $$failed

bench-selftest:
	@mkdir -p $(BENCH_DIR)
	$(VERILATE) --binary --timing -j $(BENCH_JOBS) $(BENCH_WARNINGS) --top-module link_selftest \
	  -Mdir $(BENCH_DIR)/selftest -o link_selftest \
	  tb/bench_report.sv tb/guillemot_model.sv tb/link_transmitter.sv tb/link_selftest.sv
	$(BENCH_DIR)/selftest/link_selftest | tee $(BENCH_DIR)/selftest.log | grep -q "^BENCH PASS"
