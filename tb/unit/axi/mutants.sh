#!/bin/sh
# each mutant is a one-line fault in a copy of the RTL; the bench must fail on every one
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/axi/mutants"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
status=0

mutant() {
  name=$1
  file=$2
  pattern=$3
  dir="$work/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root/rtl/top/gsr_spill_combiner.sv" "$root/rtl/top/gsr_streamout_buffer.sv" "$root/rtl/top/gsr_axi_master.sv" "$dir/rtl/"
  sed -i "$pattern" "$dir/rtl/$file"
  if cmp -s "$dir/rtl/$file" "$root/rtl/top/$file"; then
    echo "$name: pattern does not apply"
    status=1
    return
  fi
  verilator --binary --timing -j 4 --top-module tb_axi_path \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
    --Mdir "$dir/obj" "$root/tb/unit/axi/tb_axi_path.sv" \
    "$dir/rtl/gsr_spill_combiner.sv" "$dir/rtl/gsr_streamout_buffer.sv" "$dir/rtl/gsr_axi_master.sv" \
    "$root/rtl/common/gsr_ram_64x256.sv" "$root/rtl/common/gsr_clock_gate.sv" "$root/models/fakeram7_64x256.sv" \
    -v "$cells" > "$dir/build.log" 2>&1 || { echo "$name: build failed"; status=1; return; }
  "$dir/obj/Vtb_axi_path" +verilator+seed+1 +verilator+rand+reset+2 > "$dir/run.log" 2>&1 || true
  if grep -q " passed, 0 failed$" "$dir/run.log"; then
    echo "$name: not detected"
    status=1
  else
    echo "$name: detected, $(grep -m1 'error' "$dir/run.log")"
  fi
}

mutant w_bubble gsr_axi_master.sv 's/assign w_room = ~w_skid_valid;/assign w_room = ~w_skid_valid \& ~w_valid;/'
mutant region_unchecked gsr_spill_combiner.sv "s/free_ok\[n\] = (region_free\[n\] != 16'd0)/free_ok[n] = 1'b1/"
mutant buffer_unchecked gsr_spill_combiner.sv "s/held_ok\[n\] = (held\[n\] < 5'(LINES - 1))/held_ok[n] = 1'b1 | (held[n] < 5'(LINES - 1))/"
mutant lone_pair gsr_streamout_buffer.sv "s/(count >= 4'd2) & slot_pair/(count >= 4'd1) \& slot_pair/"
mutant done_routing gsr_axi_master.sv "s/assign spill_done\[n\] = b_valid \& (b_id == 4'(n));/assign spill_done[n] = b_valid \& (b_id == 4'(3 - n));/"
mutant queue_macro gsr_spill_combiner.sv 's/data_q <= ram_rdata\[m\];/data_q <= ram_rdata[0];/'
mutant no_completing gsr_spill_combiner.sv "s/completing\[n\] = open\[n\] \& /completing[n] = 1'b0 \& open[n] \& /"
mutant early_completing gsr_spill_combiner.sv "s/completing\[n\] = open\[n\] \& (owed\[n\] == 4'd0) \& /completing[n] = open[n] \& /"
mutant high_returned gsr_spill_combiner.sv "s/{1'b0, done_high\[n\] \& ~unreserved_high\[n\]}/{1'b0, done_high[n]}/"
mutant high_reserved gsr_spill_combiner.sv "s/reserving <= credit_next \& ~completing;/reserving <= credit_next;/"
mutant size_zero_credit gsr_spill_combiner.sv "s/credit_next\[n\] = ~updating \& (region_size\[n\] != 16'd0) \& /credit_next[n] = ~updating \& /"
mutant no_absorb gsr_spill_combiner.sv 's/ov_owner <= absorb;/ov_owner <= 4'"'"'d0;/'
mutant error_count gsr_axi_master.sv "s/r_valid & (r_resp != 2'b00)/r_valid \& (r_resp == 2'b11)/"

exit $status
