#!/usr/bin/env bash
# Fails unless the flow's netlist and the netlist of the run that kept the
# stages are the same, but for the version line, so that the hints belong to
# the netlist under proof.
#
# Usage: same_netlist.sh FLOW_NETLIST HINTS_NETLIST
set -euo pipefail

flow=$1
hints=$2

for file in "$flow" "$hints"; do
    if [ ! -f "$file" ]; then
        echo "equiv: missing $file"
        exit 1
    fi
done

# The first line holds the version and the key of the run.
if cmp -s <(tail -n +2 "$flow") <(tail -n +2 "$hints"); then
    echo "equiv: $flow is the netlist of the run that wrote the hints"
else
    echo "equiv: $flow differs from $hints: the flow's netlist is not that of this RTL,"
    echo "       script and settings; run make synth with the same settings"
    exit 1
fi
