#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/order/unit"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
seeds="${SEEDS:-1 2 3}"
tests="${TESTS:-stub basic unspilled unspilled_so empties short_strips spilled small_region spilled_so stalls so_overflow cut_through cut_stalls same_slice lone_state look_short reset}"
status=0

mkdir -p "$work"

build() {
  bench=$1
  shift
  verilator --binary --timing -j 4 --top-module "$bench" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique \
    --Mdir "$work/$bench" \
    "$@" \
    -v "$cells" > "$work/$bench.build.log" 2>&1 || { echo "$bench: build failed, see $work/$bench.build.log"; exit 1; }
}

run() {
  bench=$1
  name=$2
  seed=$3
  shift 3
  log="$work/$name.seed$seed.log"
  "$work/$bench/V$bench" +verilator+seed+$seed +verilator+rand+reset+2 +seed=$seed "$@" > "$log" 2>&1 || true
  if grep -q " passed, 0 failed$" "$log"; then
    echo "$name seed $seed: $(grep -E '^RATE|passed, ' "$log" | tr '\n' ' ')"
  else
    echo "$name: seed $seed failed, see $log"
    status=1
  fi
}

common="$root/rtl/common/gsr_clock_gate.sv $root/rtl/common/gsr_rf_128x64.sv $root/rtl/common/gsr_ram_64x256.sv \
  $root/models/fakeregfile_128x64.sv $root/models/fakeram7_64x256.sv"
order="$root/rtl/top/gsr_merger_pkg.sv $root/rtl/top/gsr_order_queue.sv $root/rtl/top/gsr_merger_records.sv \
  $root/rtl/top/gsr_merger_planner.sv $root/rtl/top/gsr_merger_issuer.sv $root/rtl/top/gsr_merger_output.sv \
  $root/rtl/top/gsr_merger.sv $root/rtl/top/gsr_readback_lookahead.sv $root/rtl/top/gsr_readback.sv"

build tb_order_queue "$root/tb/unit/order/tb_order_queue.sv" $order $common
build tb_order_path "$root/tb/unit/order/tb_order_pkg.sv" "$root/tb/unit/order/tb_order_slice.sv" \
  "$root/tb/unit/order/tb_order_path.sv" $order $common

for seed in $seeds; do
  run tb_order_queue tb_order_queue $seed
  for test in $tests; do
    run tb_order_path $test $seed +test=$test
  done
done

exit $status
