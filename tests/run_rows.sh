#!/bin/bash
# Row check bench (dmt_rows_tb: the top-level bench with a probe of lane 0 beside it): runs
# the twelve runs of the top-level bench, each checking that no step or macro read meets a
# row whose admission write has not reached its macro.
# Usage: tests/run_rows.sh [verilator|fourstate]        the twelve runs
#        tests/run_rows.sh --bad [verilator|fourstate]  the workload run with +rows_bad (row B's
#                                                       writes lost); passes only when the
#                                                       check stops the run
# Logs: build/rows/<simulator>/run.<name>.log; prints each run's verdict and the check's
# counts, then "N passed, M failed".
set -u
cd "$(dirname "$0")/.."

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
simulator=${1:-verilator}
folder=build/rows/$simulator
mkdir -p "$folder"

# the sign-off's runs, as tests/run_bench.sh gives them, with the clk period last
runs=(
  "+test=workload"
  "+test=single"
  "+test=steady"
  "+test=misses +seed=1"
  "+test=flush +seed=2"
  "+test=steplimit +seed=3"
  "+test=special"
  "+test=protocol +seed=4"
  "+test=reset +seed=5"
  "+test=registers +seed=7 +then=frames"
  "+test=sametri"
  "+test=evict +seed=6"
)
[ $bad -eq 1 ] && runs=("+test=workload")
period="+period_ns=0.952"
extra=""
[ $bad -eq 1 ] && extra="+rows_bad"

case $simulator in
  verilator)
    if ! verilator --binary --timing --timescale 1ns/1ps \
         -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
         --x-initial unique --x-assign unique \
         -j 4 --top-module dmt_rows_tb -f tb/dmt_rows_tb.f \
         -Mdir "$folder/obj" -o bench > "$folder/build.log" 2>&1; then
      echo "build failed: see $folder/build.log"
      grep -m 5 "%Error" "$folder/build.log"
      exit 1
    fi
    ;;
  fourstate)
    mkdir -p "$folder/cache"
    ;;
  *)
    echo "usage: $0 [--bad] verilator|fourstate"
    exit 2
    ;;
esac

passed=0
failed=0
admissions=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log=$folder/run.$name.log
  seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  seed=${seed:-1}
  case $simulator in
    verilator)
      # shellcheck disable=SC2086
      "$folder/obj/bench" +verilator+seed+1 $run $extra $period > "$log" 2>&1
      ;;
    fourstate)
      # shellcheck disable=SC2086
      tools/fourstate.sh run tb/dmt_rows_tb.f dmt_rows_tb "$folder/cache" "$seed" \
        $run $extra $period > "$log" 2>&1
      ;;
  esac
  code=$?
  counts=$(grep -m 1 "^rows: " "$log")
  stopped=$(grep -m 1 "BENCH FAIL rows" "$log")
  if [ $bad -eq 1 ]; then
    # the bad case passes only when the row check stopped the run
    if [ -n "$stopped" ] && ! grep -q "^BENCH PASS" "$log"; then
      passed=$((passed + 1)); echo "PASS $name (bad case): $stopped"
    else
      failed=$((failed + 1)); echo "FAIL $name (bad case): the row check did not stop the run"
    fi
    continue
  fi
  # a pass: exit 0, no BENCH FAIL, BENCH PASS, and the check's counts printed
  if [ $code -eq 0 ] && ! grep -q "BENCH FAIL" "$log" && grep -q "^BENCH PASS" "$log" && [ -n "$counts" ]; then
    passed=$((passed + 1))
    echo "PASS $name  $counts"
    admissions=$((admissions + $(echo "$counts" | sed -n 's/^rows: \([0-9]*\) admissions.*/\1/p')))
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 "BENCH FAIL" "$log")
    reason=${reason:-$(grep -m 1 -i -e "error" -e "assert" "$log")}
    reason=${reason:-"exit $code, no row counts"}
    echo "FAIL $name  $reason"
  fi
done
# a check that saw no admission checked nothing
if [ $bad -eq 0 ] && [ "$admissions" -eq 0 ]; then
  echo "FAIL: the row check saw no admission in any run"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
