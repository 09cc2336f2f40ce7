#!/usr/bin/env bash
# Runs one flow stage unless the content of its inputs, its settings and its
# command are those of its last good run, and its outputs are there.
# Records wall time and peak memory, and prints the stage's FIGURE lines.
#
# Usage: run_stage.sh NAME STAMP_DIR LOG "INPUT FILES" "OUTPUT FILES" "SETTINGS" COMMAND...
set -euo pipefail

name=$1
stamps=$2
log=$3
inputs=$4
outputs=$5
settings=$6
shift 6

mkdir -p "$stamps" "$(dirname "$log")"

# Content key: every input's hash, the settings and the command.
key=$(
    {
        for file in $inputs; do
            sha256sum "$file"
        done
        echo "$settings"
        echo "$*"
    } | sha256sum | cut -c1-64
)

present=1
for file in $outputs; do
    [ -f "$file" ] || present=0
done

if [ $present = 1 ] && [ -f "$stamps/$name.key" ] && [ "$(cat "$stamps/$name.key")" = "$key" ]; then
    echo "$name: up to date"
    exit 0
fi

rm -f "$stamps/$name.key"
echo "$name: running, log $log"
if /usr/bin/time -f "%e %M" -o "$stamps/$name.time" "$@" > "$log" 2>&1; then
    echo "$key" > "$stamps/$name.key"
    read -r seconds kilobytes < "$stamps/$name.time"
    gigabytes=$(awk -v kb="$kilobytes" 'BEGIN { printf "%.2f", kb / 1048576 }')
    printf "%s: done in %.0f s, peak memory %s GB\n" "$name" "$seconds" "$gigabytes"
    printf "%s %.0f %s\n" "$name" "$seconds" "$gigabytes" > "$stamps/$name.figures"
    grep -E "^FIGURE" "$log" || true
else
    echo "$name: FAILED, see $log"
    tail -n 25 "$log"
    exit 1
fi
