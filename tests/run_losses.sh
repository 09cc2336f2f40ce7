#!/bin/bash
# Loss bench (dmt_loss_tb: the top-level bench with probes of lane 0 beside it): builds it in
# Verilator with the sign-off's switches and runs the rate runs, each printing its loss table.
# Usage: tests/run_losses.sh [RUN ...]        default: workload steady sametri
#        tests/run_losses.sh --bad            the workload run with +losses_bad, which leaves
#                                             one outcome class uncounted; passes only when
#                                             the table's own check stops the run
# Logs: build/losses/run.<name>.log; prints the tables, then "N passed, M failed".
set -u
cd "$(dirname "$0")/.."
folder=build/losses
mkdir -p "$folder"

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
runs=("$@")
[ ${#runs[@]} -eq 0 ] && runs=(workload steady sametri)
[ $bad -eq 1 ] && runs=(workload)

if ! verilator --binary --timing --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
     --x-initial unique --x-assign unique \
     -j 4 --top-module dmt_loss_tb -f tb/dmt_loss_tb.f \
     -Mdir "$folder/obj" -o bench > "$folder/build.log" 2>&1; then
  echo "build failed: see $folder/build.log"
  grep -m 5 "%Error" "$folder/build.log"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  log=$folder/run.$run.log
  extra=""
  [ $bad -eq 1 ] && extra="+losses_bad"
  # shellcheck disable=SC2086
  "$folder/obj/bench" +verilator+seed+1 +test=$run $extra +period_ns=0.952 > "$log" 2>&1
  code=$?
  grep -e '^window:' -e '^losses ' -e '^setup:' -e '^FIGURE ' "$log"
  stopped=$(grep -c "BENCH FAIL losses" "$log")
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [ $bad -eq 1 ]; then
    # the bad case passes only when the sum check stopped the run
    if [ "$stopped" -ge 1 ] && ! grep -q "^BENCH PASS" "$log"; then
      passed=$((passed + 1)); echo "PASS $run (bad case): $(grep -m 1 'BENCH FAIL losses' "$log")"
    else
      failed=$((failed + 1)); echo "FAIL $run (bad case): the table's check did not stop the run"
    fi
  elif [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$stopped" -eq 0 ] \
       && grep -q "^losses .*committed step" "$log"; then
    passed=$((passed + 1)); echo "PASS $run"
  else
    failed=$((failed + 1)); echo "FAIL $run: exit $code, last line: $last"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
