#!/usr/bin/env bash
# Runs the scan flush bench (tests/scan/scan_flush_tb.sv) on one netlist in poppy
# and judges the run.
#
# Usage: run_flush.sh pass|fail NETLIST CHAIN_DIR CELL_DIR RUN_DIR THREADS [CHAIN ...]
#
#   pass  succeeds only when the bench ends with SCAN FLUSH PASS and exit 0
#   fail  succeeds only when the bench fails, with a FAIL line for every CHAIN named
#
# CHAIN_DIR holds the expected lengths and polarities (tests/scan/chain_lengths.py),
# CELL_DIR the kit's cell models under each Vt flavour's name. RUN_DIR receives the
# file list and the log.
set -euo pipefail

expect=$1
netlist=$2
chain_dir=$3
cell_dir=$4
run_dir=$5
threads=$6
shift 6
chains=("$@")

mkdir -p "$run_dir"
files=$run_dir/files.f
log=$run_dir/flush.log

# Cells, macro models, the netlist, then the bench.
{
    ls "$cell_dir"/*.v
    echo models/fakeram7_64x256.sv
    echo models/fakeram7_64x28.sv
    echo models/fakeregfile_128x64.sv
    echo "$netlist"
    echo tests/scan/scan_flush_tb.sv
} > "$files"

# -nospecify: the kit's paths and checks are all zero, and a netlist runs from
# X without them. --timescale: the netlist and the macro models set none.
status=0
/usr/bin/time -f "%e %M" -o "$run_dir/flush.time" \
    poppy sim -f "$files" --top scan_flush_tb --seed 1 \
        -nospecify --timescale 1ns/1ps \
        --threads "$threads" --build-threads "$threads" \
        +chain_length="$chain_dir/chain_length.memh" \
        +chain_polarity="$chain_dir/chain_polarity.memh" \
        > "$log" 2>&1 || status=$?

# time puts a line of its own before the figures when the command fails.
read -r seconds kilobytes < <(tail -n 1 "$run_dir/flush.time")
grep -E "^chain|SCAN FLUSH" "$log" || true
printf "scan flush: %s, %.0f s, peak memory %.2f GB, log %s\n" \
    "$netlist" "$seconds" "$(awk -v kb="$kilobytes" 'BEGIN { print kb / 1048576 }')" "$log"

case $expect in
    pass)
        if [ $status -eq 0 ] && grep -q "^SCAN FLUSH PASS" "$log"; then
            exit 0
        fi
        echo "scan flush: the bench failed (exit $status)"
        exit 1
        ;;
    fail)
        if [ $status -eq 0 ]; then
            echo "scan flush: the bench passed a bad netlist"
            exit 1
        fi
        for chain in "${chains[@]}"; do
            if ! grep -qE "^chain +$chain: .*FAIL" "$log"; then
                echo "scan flush: the bench did not fail chain $chain"
                exit 1
            fi
        done
        echo "scan flush: the bench failed on chains ${chains[*]}, as it must"
        exit 0
        ;;
esac
echo "run_flush.sh: expect pass or fail, not $expect"
exit 2
