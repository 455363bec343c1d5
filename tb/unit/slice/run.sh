#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/slice/unit"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
seed="${SEED:-1}"
runs="${RUNS:-4}"
status=0

mkdir -p "$work"

for banks in 4 2; do
  verilator --binary --timing -j 4 --top-module tb_gsr_slice \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -GRING_BANKS=$banks \
    --Mdir "$work/obj_banks$banks" \
    "$root/tb/unit/slice/tb_gsr_slice.sv" \
    "$root"/rtl/slice/*.sv \
    "$root/rtl/common/gsr_clock_gate.sv" \
    "$root/rtl/common/gsr_ram_256x128.sv" \
    "$root/rtl/common/gsr_ram_64x28.sv" \
    "$root/models/fakeram_256x128.sv" \
    "$root/models/fakeram7_64x28.sv" \
    -v "$cells" > "$work/build_banks$banks.log" 2>&1 || { echo "build failed, see $work/build_banks$banks.log"; exit 1; }
  "$work/obj_banks$banks/Vtb_gsr_slice" +seed=$seed +runs=$runs | tee "$work/run_banks$banks.log"
  grep -q "^PASS" "$work/run_banks$banks.log" || status=1
done

exit $status
