#!/bin/bash
# Frame units bench: writes the vectors from the model and runs tb_frames in one
# simulator, from the repository root.
# Usage: tests/setup/run_frames.sh verilator|fourstate [PLUSARGS]
# PLUSARGS go to the run, such as "+bad" (the bench must then fail).
# Exits 0 only when the run ends with BENCH PASS. Log: build/frames/<simulator>/run.log
set -u
cd "$(dirname "$0")/../.."

simulator=${1:-verilator}
shift || true
folder=build/frames/$simulator
mkdir -p "$folder"

if ! python3 tests/setup/frames_vectors.py; then
  echo "vectors failed"
  exit 1
fi

log=$folder/run.log
case $simulator in
  verilator)
    # the switches of tests/run_bench.sh: random start values, warnings do not stop the build
    if ! verilator --binary --timing --timescale 1ns/1ps \
         -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
         --x-initial unique --x-assign unique \
         -j 4 --top-module tb_frames -f tests/setup/frames.f \
         -Mdir "$folder/obj" -o bench > "$folder/build.log" 2>&1; then
      echo "build failed: see $folder/build.log"
      grep -m 5 "%Error" "$folder/build.log"
      exit 1
    fi
    "$folder/obj/bench" +verilator+seed+1 "$@" > "$log" 2>&1
    ;;
  fourstate)
    mkdir -p "$folder/cache"
    tools/fourstate.sh run tests/setup/frames.f tb_frames "$folder/cache" 1 "$@" > "$log" 2>&1
    ;;
  *)
    echo "usage: $0 verilator|fourstate [PLUSARGS]"
    exit 2
    ;;
esac
code=$?

# a pass: exit 0, no BENCH FAIL, and BENCH PASS as the last line other than the
# simulators' own ("- " from Verilator at $finish, the four-state simulator's summary)
grep "^frames: " "$log"
last=$(grep -v -e '^- ' -e "$(tools/fourstate.sh own)" -e '^[[:space:]]*$' "$log" | tail -n 1)
if [ $code -eq 0 ] && ! grep -q "BENCH FAIL" "$log" && [ "$last" = "BENCH PASS" ]; then
  echo "PASS frames ($simulator)"
  exit 0
fi
reason=$(grep -m 1 -e "BENCH FAIL" -e "FAULT" -e "MISMATCH" -e "Assertion failed" "$log")
echo "FAIL frames ($simulator): ${reason:-exit $code, last line: $last}"
exit 1
