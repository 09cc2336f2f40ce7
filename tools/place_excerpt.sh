#!/usr/bin/env bash
# Short excerpt of the placement stage for runs/: figures, worst setup slack
# by unit, the congestion of a global route and the worst path, at SS in
# functional mode.
# Usage: place_excerpt.sh REPORT_DIR LOG
set -euo pipefail
reports=$1
log=$2

echo "Placed timing at SS 0.63 V 100 C, functional mode, ideal clocks (make place)"
echo
grep -E "^FIGURE" "$log" | sed 's/^FIGURE //'
echo
echo "Worst setup slack by unit"
echo
cat "$reports/slack_by_unit.txt"
echo
echo "Congestion at placement (global route of the placed cells)"
echo
awk '/GRT-0096/ { on = 1; next } on && /^Total/ { print; exit } on { print }' "$log"
grep -E "GRT-9011|GRT-9012" "$log" | sed 's/^\[[A-Z]* GRT-[0-9]*\] //' || true
echo
echo "Worst path"
echo
awk '/^Startpoint/ { n++ } n == 1 { print } /slack \(/ && n == 1 { exit }' "$reports/paths.txt"
