#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/axi/unit"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
seeds="${SEEDS:-1 2 3}"
bench=tb_axi_path
status=0

mkdir -p "$work"

verilator --binary --timing -j 4 --top-module "$bench" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique \
  --Mdir "$work/$bench" \
  "$root/tb/unit/axi/$bench.sv" \
  "$root/rtl/top/gsr_spill_combiner.sv" "$root/rtl/top/gsr_streamout_buffer.sv" "$root/rtl/top/gsr_axi_master.sv" \
  "$root/rtl/common/gsr_ram_64x256.sv" "$root/rtl/common/gsr_clock_gate.sv" "$root/models/fakeram7_64x256.sv" \
  -v "$cells" > "$work/$bench.build.log" 2>&1 || { echo "$bench: build failed, see $work/$bench.build.log"; exit 1; }

# the slice puts a credited beat on out_ three cycles after the credit pulse; the last run allows five
runs=""
for seed in $seeds; do
  runs="$runs $seed:3"
done
runs="$runs ${LAST_SEED:-9}:5"

for run in $runs; do
  seed=${run%:*}
  delay=${run#*:}
  log="$work/$bench.seed$seed.delay$delay.log"
  "$work/$bench/V$bench" +verilator+seed+$seed +verilator+rand+reset+2 +credit_to_beat=$delay $PLUSARGS > "$log" 2>&1 || true
  if grep -q " passed, 0 failed$" "$log"; then
    echo "seed $seed, credit to beat $delay cycles"
    grep -E "per cycle| passed, " "$log"
  else
    echo "$bench: seed $seed, credit to beat $delay cycles, failed, see $log"
    status=1
  fi
done

exit $status
