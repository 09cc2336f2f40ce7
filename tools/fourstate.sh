#!/usr/bin/env bash
# The four-state simulator for the benches, run from the repository root.
#
# Usage: fourstate.sh run FILES TOP CACHE SEED [PLUSARGS...]
#        fourstate.sh run2 FILES TOP CACHE SEED DUT [NAME=VALUE...] [PLUSARGS...]
#        fourstate.sh own
#
# run compiles the file list FILES and runs TOP at once, keeping its work in
# CACHE between runs; it exits 1 on $error or a failed assertion. run2 does the
# same with every instance of module DUT in two states, each of its variables
# starting from a random 0 or 1 drawn with SEED, and NAME=VALUE setting a
# parameter of TOP. own prints
# the pattern of the lines that the simulator adds to a run's output, which a
# bench script leaves out when it looks for the bench's last line.
set -euo pipefail

case ${1:-} in
    run)
        if [ $# -lt 5 ]; then
            echo "usage: $0 run FILES TOP CACHE SEED [PLUSARGS...]"
            exit 2
        fi
        files=$2
        top=$3
        cache=$4
        seed=$5
        shift 5
        mkdir -p "$cache"
        exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --cache "$cache" \
            --seed "$seed" "$@"
        ;;
    run2)
        if [ $# -lt 6 ]; then
            echo "usage: $0 run2 FILES TOP CACHE SEED DUT [NAME=VALUE...] [PLUSARGS...]"
            exit 2
        fi
        files=$2
        top=$3
        cache=$4
        seed=$5
        dut=$6
        shift 6
        parameters=()
        while [ $# -gt 0 ] && [[ $1 =~ ^[A-Za-z_][A-Za-z0-9_]*= ]]; do
            parameters+=(-G "$1")
            shift
        done
        mkdir -p "$cache"
        exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --cache "$cache" \
            --seed "$seed" --two-state=random:"$seed" --two-state-module "$dut" \
            --threads 1 --build-threads 4 \
            "${parameters[@]}" "$@"
        ;;
    own)
        echo '^poppy: '
        ;;
    *)
        echo "usage: $0 run FILES TOP CACHE SEED [PLUSARGS...] | run2 FILES TOP CACHE SEED DUT [NAME=VALUE...] [PLUSARGS...] | own"
        exit 2
        ;;
esac
