#!/bin/bash
# Builds the top-level testbench as tests/run_bench.sh does and runs each protocol model test case in the bench.
# Prints PASS or FAIL for each case and fails when any case fails.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${BENCH_OUT:-$root/build/tb/model_cases}")
cases=(
  "2 +test=draws +model_case=2"
  "10 +test=draws +model_case=10"
)

# build
if ! BENCH_OUT=$out "$root/tests/run_bench.sh" latency > "$out.build.txt" 2>&1 || [ ! -x "$out/obj/gsr_tb" ]; then
  cat "$out.build.txt"
  echo "bench build failed"
  exit 1
fi

# cases
failed=0
for entry in "${cases[@]}"; do
  number=${entry%% *}
  args=${entry#* }
  log="$out/logs/model_case_$number.log"
  # shellcheck disable=SC2086
  "$out/obj/gsr_tb" $args +period_ns=1 > "$log" 2>&1
  status=$?
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "case %-3s %-32s %s\n" "$number" "$args" "$result"
  if [ "$result" = FAIL ]; then
    grep -m 3 -E "^ERROR|BENCH FAIL|%Error" "$log" | sed 's/^/    /'
  fi
done
echo "${#cases[@]} cases, $failed failed"
[ $failed -eq 0 ]
