#!/bin/bash
# Builds the top-level testbench with Verilator and runs each of its runs at a 1 ns clock.
# Fails when a run does not end with BENCH PASS.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_OUT:-$root/build/tb/bench}
threads=${THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
design=${DESIGN:-designs/gsr_top.json}
only=${1:-}
defines=${BENCH_DEFINES:-}

mkdir -p "$out/logs"
cd "$root" || exit 1

# sources and runs from the design description and the sign-off configuration
python3 - "$out" "$design" <<'EOF' || exit 1
import json
import sys
import tomllib

out = sys.argv[1]
design = json.load(open(sys.argv[2]))
config = tomllib.load(open("signoff/gsr_top.toml", "rb"))
bench = design.get("bench") or {}
tb_files = bench.get("files") or []
plusargs = bench.get("plusargs") or []
if not tb_files or not plusargs:
    sys.exit(sys.argv[2] + " has no bench files or plusargs")
models = []
for macro in config.get("macro", []):
    models += macro.get("model", [])
models.sort(key=lambda name: not name.endswith("_pkg.sv"))
files = [name for name in models + design["files"] if name not in tb_files]
with open(out + "/sources.f", "w") as handle:
    handle.write("\n".join(files + tb_files) + "\n")
with open(out + "/runs.txt", "w") as handle:
    handle.write("\n".join(plusargs) + "\n")
EOF

# the reset run from more random start states, its first reset synchronized and bypassed
for seed in 11 12 13; do
  echo "+test=reset +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed"
  echo "+test=reset +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed +start_test_mode"
done >> "$out/runs.txt"

# the invocation index across its wrap: over four million cycles, so it stays outside the sign-off runs
echo "+test=index_wrap" >> "$out/runs.txt"

# the phases of empty invocations behind strips alone, at more seeds than the sign-off runs take
for seed in 101 201 301; do
  echo "+test=empty_mixes +mix_seed=$seed"
done >> "$out/runs.txt"

if [ ! -f "$kit_cells" ]; then
  echo "kit cell models not found at $kit_cells"
  exit 1
fi

# build
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique $defines \
    --output-split-cfuncs 1000 --output-groups "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --build-jobs "$threads" --top-module gsr_tb --Mdir "$out/obj" -o gsr_tb \
    -f "$out/sources.f" "$kit_cells" > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -20
  echo "bench build failed, see $out/build.log"
  exit 1
fi

# runs
passed=0
failed=0
total_start=$(date +%s.%N)
while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')
  if [ -n "$only" ] && [[ "$name" != *"$only"* ]]; then
    continue
  fi
  log="$out/logs/$(echo "$name" | tr '=,+' '_._').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/gsr_tb" $args +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  printf "%-40s %-4s %6.2f s  %s\n" "$name" "$result" "$seconds" \
    "$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  if [ "$result" = FAIL ]; then
    grep -m 3 -E "^ERROR|BENCH FAIL|%Error" "$log" | sed 's/^/    /'
  fi
done < "$out/runs.txt"
printf "all runs %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
