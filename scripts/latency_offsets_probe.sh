#!/bin/bash
# Latency by bit offset: a probe, not a test. It is in no make target and no
# check, and it changes no committed file.
#
# It copies a patched testbench (ECO 1's, and the 1.2 GHz grade's), edits the
# copy so that the workload run
#   - prints each link's bit offset and each quad's rx_clk phase,
#   - prints the exact latency of every measured event (min and max), not only
#     the whole cycles of the figure,
#   - takes +zero_quad=Q: links of quad Q at bit offset 0 (Q = 4: all links),
#     every other link moved from offset 0 to 1 (Q = -1: no link at offset 0),
# and runs it over seeds 1 to SEEDS in each mode. The random draws are made in
# the same order as in the committed testbench, so seed 1 with no +zero_quad
# prints the offsets of the committed workload run and its latency figure.
#
# Usage, from the repository root:  scripts/latency_offsets_probe.sh [SEEDS]
# Output: build/latency_offsets/{eco1,1g2}/results.txt and summary.txt.
set -euo pipefail
seeds=${1:-300}
out=build/latency_offsets
rm -rf "$out"
mkdir -p "$out"
make -s eco1-sources grade-1g2-sources > "$out/sources.log"

sources="tb/bench_report.sv tb/guillemot_model.sv tb/link_transmitter.sv tb/ahb_master.sv tb/guillemot_tb.sv"

edit_bench() {
  python3 - "$1" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()

def swap(old, new):
    global text
    if text.count(old) != 1:
        sys.exit(f"probe edit: expected one match of {old!r} in {path}")
    text = text.replace(old, new)

swap("  int latency_max = 0;\n",
     "  int latency_max = 0;\n  real probe_max = 0.0;\n  real probe_min = 1.0e9;\n")
swap("            if (latency > latency_max) latency_max = latency;\n",
     "            if (latency > latency_max) latency_max = latency;\n"
     "            begin real r; r = (offer_time - model.last_capture[index]) / core_period;\n"
     "              if (r > probe_max) probe_max = r; if (r < probe_min) probe_min = r; end\n")
swap('    $display("FIGURE event_latency_cycles %0d", latency_max);\n',
     '    $display("FIGURE event_latency_cycles %0d", latency_max);\n'
     '    $display("PROBE latency min %0.3f max %0.3f phases %0.3f %0.3f %0.3f %0.3f", probe_min, probe_max,\n'
     '             rx_phase[0] / rx_period, rx_phase[1] / rx_period, rx_phase[2] / rx_period, rx_phase[3] / rx_period);\n')
# The drawn offset stays an argument of new(): the simulator takes the
# object's own draws before the arguments, so a draw moved ahead of the call
# would change every link. The probe passes the draw through a function.
old = "new(l, model, $urandom_range(max_bit_offset), skew, 24)"
if text.count(old) < 1:
    sys.exit(f"probe edit: no match of {old!r} in {path}")
text = text.replace(old, "new(l, model, probe_offset(l, $urandom_range(max_bit_offset)), skew, 24)")
swap("  task automatic build_links(",
     "  function automatic int probe_offset(int l, int drawn);\n"
     "    int offset; int zero_quad;\n"
     "    offset = drawn;\n"
     '    if ($value$plusargs("zero_quad=%d", zero_quad)) begin\n'
     "      if (zero_quad >= 0 && (l / 4 == zero_quad || zero_quad == 4)) offset = 0;\n"
     "      else if (offset == 0) offset = 1;\n"
     "    end\n"
     '    $display("PROBE link %0d offset %0d", l, offset);\n'
     "    return offset;\n"
     "  endfunction\n\n"
     "  task automatic build_links(")
open(path, "w").write(text)
PY
}

run_level() {
  local name=$1 design=$2 period=$3
  local dir=$out/$name
  mkdir -p "$dir"
  cp -r "build/$name/tb" "$dir/tb"
  edit_bench "$dir/tb/guillemot_tb.sv"
  make bench-build BENCH_DESIGN="$design" BENCH_DIR="$dir/bench" \
    BENCH_SOURCES="$(for f in $sources; do printf '%s ' "$dir/$f"; done)" > "$dir/build.log" 2>&1
  local bench=$dir/bench/obj/guillemot_tb
  "$bench" +test=workload +seed=1 +period_ns="$period" > "$dir/workload_seed1.log" 2>&1
  for seed in $(seq 1 "$seeds"); do
    for quad in -1 $((seed % 4)) 4; do
      log=$("$bench" +test=workload +seed="$seed" +zero_quad="$quad" +period_ns="$period" 2>&1) || true
      line=$(echo "$log" | grep '^PROBE latency' || echo "PROBE latency missing")
      verdict=$(echo "$log" | grep -v '^- ' | tail -n 1 || true)
      echo "$seed $quad $line $verdict"
    done
  done > "$dir/results.txt"
  {
    echo "$name at clk_core $period ns, seeds 1 to $seeds"
    echo "workload run, seed 1, committed draws: offsets $(grep '^PROBE link' "$dir/workload_seed1.log" | awk '{printf "%s ", $5}')"
    echo "  $(grep 'FIGURE event_latency' "$dir/workload_seed1.log")  $(grep '^PROBE latency' "$dir/workload_seed1.log")"
    echo "runs not ending on BENCH PASS: $(awk '$NF != "PASS"' "$dir/results.txt" | wc -l)"
    for mode in none quad all; do
      awk -v mode=$mode '
        (mode == "none" && $2 == -1) || (mode == "quad" && $2 >= 0 && $2 <= 3) || (mode == "all" && $2 == 4) {
          if ($5 != "min") { bad++; next }
          n++; if (n == 1 || $6 < lo) lo = $6; if ($8 > hi) hi = $8 }
        END { printf "links at bit offset 0: %-4s runs %d, latency %.3f to %.3f core cycles, unparsed %d\n",
              mode, n, lo, hi, bad + 0 }' "$dir/results.txt"
    done
  } > "$dir/summary.txt"
  cat "$dir/summary.txt"
}

run_level eco1 designs/guillemot_cti_eco1.json 0.891 & eco1=$!
run_level 1g2 designs/guillemot_cti_1g2.json 0.8316 & grade=$!
status=0
wait $eco1 || { echo "probe: ECO 1 level failed"; status=1; }
wait $grade || { echo "probe: grade level failed"; status=1; }
exit $status
