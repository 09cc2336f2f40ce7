#!/bin/bash
# Runs one unit bench in one simulator, from the repository root.
# Usage: tools/run_unit_bench.sh verilator|fourstate FILE_LIST TOP FOLDER
# Prints PASS or FAIL with the bench's FAIL lines and exits 0 only on a pass.
# Build and log (run.log) go to FOLDER.
set -u
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
  echo "usage: $0 verilator|fourstate FILE_LIST TOP FOLDER"
  exit 2
fi
simulator=$1
list=$2
top=$3
folder=$4
mkdir -p "$folder"
log=$folder/run.log
start=$(date +%s.%N)

case $simulator in
  verilator)
    # the switches of tests/run_bench.sh
    if ! verilator --binary --timing --timescale 1ns/1ps \
         -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
         --x-initial unique --x-assign unique \
         -j 4 --top-module "$top" -f "$list" \
         -Mdir "$folder/obj" -o bench > "$folder/build.log" 2>&1; then
      echo "FAIL $top ($simulator): build failed, see $folder/build.log"
      grep -m 5 "%Error" "$folder/build.log"
      exit 1
    fi
    "$folder/obj/bench" +verilator+seed+1 > "$log" 2>&1
    ;;
  fourstate)
    tools/fourstate.sh run "$list" "$top" "$folder/cache" 1 > "$log" 2>&1
    ;;
  *)
    echo "usage: $0 verilator|fourstate FILE_LIST TOP FOLDER"
    exit 2
    ;;
esac
code=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')

# a pass: exit 0, no FAIL, and BENCH PASS as the last line other than the simulators' own
# ("- " from Verilator at $finish, and the four-state simulator's own)
last=$(grep -v -e '^- ' -e "$(tools/fourstate.sh own)" -e '^[[:space:]]*$' "$log" | tail -n 1)
if [ $code -eq 0 ] && ! grep -q "FAIL" "$log" && [ "$last" = "BENCH PASS" ]; then
  printf "PASS %s (%s) %.1f s\n" "$top" "$simulator" "$seconds"
  exit 0
fi
printf "FAIL %s (%s) %.1f s, exit %d, last line: %s\n" "$top" "$simulator" "$seconds" "$code" "$last"
grep -o "FAIL.*" "$log" | sed 's/^/  /'
exit 1
