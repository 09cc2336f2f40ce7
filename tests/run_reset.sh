#!/bin/bash
# Runs the reset bench (tb/dmt_reset_tb.sv) in one simulator, each case over eight power-up
# states, from the repository root.
# Usage: tests/run_reset.sh verilator|fourstate [RTL_LIST]
# RTL_LIST, a file list of the block's RTL and macro models, replaces those of
# tb/dmt_reset_tb.f, so that the bench can run on a patched copy.
# Prints each run's verdict with its first failure line, a line a case
# ("case NAME lanes=N: R runs, F failed"), then "N passed, M failed".
# Logs: $RESET_BUILD/<simulator>[-<list name>]/run.<case>.lanes<N>.seed<S>.log, with
# RESET_BUILD set to build/reset unless given.
set -u
cd "$(dirname "$0")/.."

simulator=${1:-verilator}
rtl_list=${2:-}
if [ "$simulator" != verilator ] && [ "$simulator" != fourstate ]; then
  echo "usage: $0 verilator|fourstate [RTL_LIST]"
  exit 2
fi
folder=${RESET_BUILD:-build/reset}/$simulator
list=tb/dmt_reset_tb.f
if [ -n "$rtl_list" ]; then
  if [ ! -s "$rtl_list" ]; then
    echo "no file list $rtl_list"
    exit 2
  fi
  folder=$folder-$(basename "$rtl_list" .f)
fi
mkdir -p "$folder"

# the bench's own files after the given RTL
if [ -n "$rtl_list" ]; then
  list=$folder/files.f
  { cat "$rtl_list"; grep '^tb/' tb/dmt_reset_tb.f; } > "$list"
fi

# case and LANES of each group of runs; case A at two lane counts
groups=("A 1" "A 3" "B 1" "Bwrite 1" "C 1" "C10 1" "Cheld 1")
seeds=(1 2 3 4 5 6 7 8)

# Verilator builds once a LANES value; the four-state simulator compiles with each run
if [ "$simulator" = verilator ]; then
  for lanes in $(printf '%s\n' "${groups[@]}" | awk '{ print $2 }' | sort -u); do
    # the sign-off's switches: random start values, warnings do not stop the build
    if ! verilator --binary --timing --timescale 1ns/1ps \
         -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
         --x-initial unique --x-assign unique \
         -j 4 --top-module dmt_reset_tb -GLANES="$lanes" -f "$list" \
         -Mdir "$folder/obj.lanes$lanes" -o bench > "$folder/build.lanes$lanes.log" 2>&1; then
      echo "build failed: see $folder/build.lanes$lanes.log"
      grep -m 5 "%Error" "$folder/build.lanes$lanes.log"
      exit 1
    fi
  done
fi

own=$(tools/fourstate.sh own)
passed=0
failed=0
for group in "${groups[@]}"; do
  read -r name lanes <<< "$group"
  group_failed=0
  for seed in "${seeds[@]}"; do
    log=$folder/run.$name.lanes$lanes.seed$seed.log
    start=$(date +%s.%N)
    case $simulator in
      verilator)
        "$folder/obj.lanes$lanes/bench" +verilator+rand+reset+2 +verilator+seed+"$seed" \
          +case="$name" +seed="$seed" > "$log" 2>&1
        ;;
      fourstate)
        tools/fourstate.sh run2 "$list" dmt_reset_tb "$folder/cache.lanes$lanes" "$seed" dmt \
          LANES="$lanes" +case="$name" +seed="$seed" > "$log" 2>&1
        ;;
    esac
    code=$?
    seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')

    # a pass: exit 0, no BENCH FAIL, and BENCH PASS as the last line other than the simulators' own
    last=$(grep -v -e '^- ' -e "$own" -e '^[[:space:]]*$' "$log" | tail -n 1)
    run="$name lanes=$lanes seed=$seed"
    if [ $code -eq 0 ] && ! grep -q "BENCH FAIL" "$log" && [ "$last" = "BENCH PASS" ]; then
      passed=$((passed + 1))
      printf "PASS %-24s %6.1f s\n" "$run" "$seconds"
    else
      failed=$((failed + 1))
      group_failed=$((group_failed + 1))
      # Shown first: a failure of another check than the case's own, then an error of the
      # simulator or an assertion of the block, then a run that did not reach the bench's own
      # end, then the case's first failed check.
      reason=$(grep "BENCH FAIL" "$log" | grep -v -m 1 "^BENCH FAIL $name: ")
      if [ -z "$reason" ]; then
        reason=$(grep -i -e "error" -e "assert" -e "fatal" "$log" \
                 | grep -v -e "^BENCH FAIL" -e "reset bench: [0-9]* failed checks" \
                           -e "dmt_reset_tb.sv:[0-9]*: Verilog \$stop" | head -n 1)
      fi
      if [ -z "$reason" ] && ! grep -q "reset bench: [0-9]* failed checks" "$log"; then
        reason="exit $code, last line: $last"
      fi
      reason=${reason:-$(grep -m 1 "^BENCH FAIL $name: " "$log")}
      printf "FAIL %-24s %6.1f s  %s\n" "$run" "$seconds" "$reason"
    fi
  done
  echo "case $name lanes=$lanes: ${#seeds[@]} runs, $group_failed failed"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
