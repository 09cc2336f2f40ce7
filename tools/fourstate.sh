#!/usr/bin/env bash
# The four-state simulator for the benches, run from the repository root.
#
# Usage: fourstate.sh run FILES TOP CACHE SEED [PLUSARGS...]
#        fourstate.sh own
#
# run compiles the file list FILES and runs TOP at once, keeping its work in
# CACHE between runs; it exits 1 on $error or a failed assertion. own prints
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
    own)
        echo '^poppy: '
        ;;
    *)
        echo "usage: $0 run FILES TOP CACHE SEED [PLUSARGS...] | own"
        exit 2
        ;;
esac
