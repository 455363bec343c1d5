#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/ctl/unit"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
seeds="${SEEDS:-1 2 3}"
status=0

mkdir -p "$work"

build() {
  bench=$1
  shift
  verilator --binary --timing -j 4 --top-module "$bench" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique \
    --Mdir "$work/$bench" \
    "$root/tb/unit/ctl/$bench.sv" "$@" \
    -v "$cells" > "$work/$bench.build.log" 2>&1 || { echo "$bench: build failed, see $work/$bench.build.log"; exit 1; }
}

build tb_emit_stage "$root/rtl/top/gsr_emit_stage.sv" "$root/rtl/common/gsr_clock_gate.sv"
build tb_cmd_decoder "$root/rtl/top/gsr_cmd_decoder.sv" "$root/rtl/common/gsr_clock_gate.sv"
build tb_status_encoder "$root/rtl/top/gsr_status_encoder.sv" "$root/rtl/common/gsr_clock_gate.sv"
build tb_sensor_if "$root/rtl/top/gsr_sensor_if.sv" "$root/rtl/common/gsr_sync.sv" \
  "$root/models/thermal_sensor_pkg.sv" "$root/models/thermal_sensor.sv"
build tb_reset_ctrl "$root/rtl/top/gsr_reset_ctrl.sv" "$root/rtl/top/gsr_port_enable.sv" \
  "$root/rtl/common/gsr_reset_sync.sv"

for bench in tb_emit_stage tb_cmd_decoder tb_status_encoder tb_sensor_if tb_reset_ctrl; do
  for seed in $seeds; do
    log="$work/$bench.seed$seed.log"
    "$work/$bench/V$bench" +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1 || true
    if grep -q " passed, 0 failed$" "$log"; then
      grep " passed, " "$log"
    else
      echo "$bench: seed $seed failed, see $log"
      status=1
    fi
  done
done

exit $status
