#!/usr/bin/env bash
# Writes the RTL as the reference of the equivalence check (gatesyn ref): one
# flat module of word-level cells, the macros as black boxes in OUTPUT.boxes,
# and the findings that the job must heed in OUTPUT.findings.
#
# Usage: reference.sh OUTPUT LANES SCAN_CHAINS THREADS "EXTRA OPTIONS" RTL_FILES...
# The kit's Liberty files come from DMT_EQUIV_LIBS (tools/equiv.mk).
set -euo pipefail

output=$1
lanes=$2
chains=$3
threads=$4
extra=$5
shift 5

# The library cells that the RTL instantiates (the clock gate) and the macros.
lib_options=()
for lib in $DMT_EQUIV_LIBS; do
    lib_options+=(--lib "$lib")
done

# Top parameters as in synthesis; assertions are no logic.
# shellcheck disable=SC2086
gatesyn ref --top dmt \
    -G LANES="$lanes" -G SCAN_CHAINS="$chains" \
    --ignore-assertions \
    --threads "$threads" \
    "${lib_options[@]}" \
    $extra \
    --findings "$output.findings" \
    -o "$output" \
    "$@"

# Reads past the end of an array give x in the reference (SV-276); the job
# takes them as don't-care (golden_x: dont_care), so their count is shown.
echo "reference: $(grep -c '^x ' "$output.findings" || true) x findings in $output.findings"
