#!/bin/bash
# Runs the twelve runs of the DMT top-level bench in one simulator, from the repository root.
# Usage: tests/run_bench.sh verilator|fourstate [PLUSARGS]
# PLUSARGS replaces the list with one run, such as "+test=starve".
# Prints each run's verdict with its first failure line, then "N passed, M failed".
# Logs: build/bench/<simulator>/run.<name>.log
set -u
cd "$(dirname "$0")/.."

simulator=${1:-verilator}
folder=build/bench/$simulator
mkdir -p "$folder"

# the runs of the sign-off, with the clk period appended last as the sign-off does
runs=(
  "+test=workload"
  "+test=single"
  "+test=steady"
  "+test=misses +seed=1"
  "+test=flush +seed=2"
  "+test=steplimit +seed=3 +then=limitdrop"
  "+test=special"
  "+test=protocol +seed=4"
  "+test=reset +seed=5"
  "+test=registers +seed=7 +then=frames"
  "+test=sametri"
  "+test=evict +seed=6 +then=starve"
)
if [ $# -ge 2 ]; then
  runs=("$2")
fi
period="+period_ns=0.952"

# build once
case $simulator in
  verilator)
    # the sign-off's switches: random start values, warnings do not stop the build
    if ! verilator --binary --timing --timescale 1ns/1ps \
         -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
         --x-initial unique --x-assign unique \
         -j 4 --top-module dmt_tb -f tb/dmt_tb.f \
         -Mdir "$folder/obj" -o bench > "$folder/build.log" 2>&1; then
      echo "build failed: see $folder/build.log"
      grep -m 5 "%Error" "$folder/build.log"
      exit 1
    fi
    ;;
  fourstate)
    # the simulator compiles with each run; the cache keeps its work between runs
    mkdir -p "$folder/cache"
    ;;
  *)
    echo "usage: $0 verilator|fourstate"
    exit 2
    ;;
esac

own=$(tools/fourstate.sh own)
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log=$folder/run.$name.log
  seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  seed=${seed:-1}
  start=$(date +%s.%N)
  case $simulator in
    verilator)
      # shellcheck disable=SC2086
      "$folder/obj/bench" +verilator+seed+1 $run $period > "$log" 2>&1
      ;;
    fourstate)
      # shellcheck disable=SC2086
      tools/fourstate.sh run tb/dmt_tb.f dmt_tb "$folder/cache" "$seed" \
        $run $period > "$log" 2>&1
      ;;
  esac
  code=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')

  # a pass: exit 0, no BENCH FAIL, and BENCH PASS as the last line other than the simulators' own
  # ("- " from Verilator at $finish, the four-state simulator's closing summary) and figures
  last=$(grep -v -e '^- ' -e "$own" -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [ $code -eq 0 ] && ! grep -q "BENCH FAIL" "$log" && [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    printf "PASS %-24s %6.1f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 "BENCH FAIL" "$log")
    reason=${reason:-$(grep -m 1 -i -e "error" -e "assert" "$log")}
    reason=${reason:-"exit $code, last line: $last"}
    printf "FAIL %-24s %6.1f s  %s\n" "$name" "$seconds" "$reason"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
