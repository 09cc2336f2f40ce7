#!/usr/bin/env bash
# Runs one eqcheck job: the reference against a netlist, guided by the hints of
# synthesis. eqcheck refuses paths through symbolic links and inputs in its
# working folder, so the job runs in the real path of build/equiv/jobs/NAME with
# its inputs hard-linked into in/ below it.
#
# Usage: run_check.sh NAME EXPECT JOB REFERENCE NETLIST HINTS
#   NAME       job folder under build/equiv/jobs
#   EXPECT     equivalent (passes on exit 0) or different (passes on exit 1)
#   JOB        the job's keys (tools/equiv/*.yaml); inputs, libraries and
#              outputs are added here
#   REFERENCE  the reference of gatesyn ref, with REFERENCE.boxes beside it
#   NETLIST    the netlist under proof
#   HINTS      the hints folder of the synthesis run
# The kit's Liberty files come from DMT_EQUIV_LIBS (tools/equiv.mk).
set -euo pipefail

name=$1
expect=$2
job=$3
reference=$4
netlist=$5
hints=$6

# A missing input is a failure, never a skip.
for file in "$job" "$reference" "$reference.boxes" "$netlist" "$hints/hints.lec"; do
    if [ ! -f "$file" ]; then
        echo "equiv $name: FAIL, missing input $file"
        exit 1
    fi
done

mkdir -p build/equiv/jobs
work=$(readlink -f build/equiv/jobs)/$name
rm -rf "$work"
mkdir -p "$work/in"

# Inputs one folder below the working folder, by their real paths.
ln "$(readlink -f "$reference")" "$work/in/reference.v"
ln "$(readlink -f "$reference.boxes")" "$work/in/reference.v.boxes"
ln "$(readlink -f "$netlist")" "$work/in/netlist.v"
cp -al "$(readlink -f "$hints")" "$work/in/hints"

# The job: its keys, then inputs, libraries and outputs.
libraries=""
for lib in $DMT_EQUIV_LIBS; do
    libraries="$libraries${libraries:+, }'$(readlink -f "$lib")'"
done
{
    cat "$job"
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "liberty_files: [$libraries]"
    echo "hints: ['in/hints']"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "trace_vcd: difference.vcd"
} > "$work/job.yaml"

echo "equiv $name: running eqcheck in $work"
status=0
(cd "$work" && /usr/bin/time -f "%e %M" -o time.txt eqcheck --config job.yaml > output.txt 2>&1) || status=$?

# Verdict, run time and peak memory.
tail -n 12 "$work/output.txt"
if [ -f "$work/time.txt" ]; then
    read -r seconds kilobytes < <(tail -n 1 "$work/time.txt")
    gigabytes=$(awk -v kb="$kilobytes" 'BEGIN { printf "%.2f", kb / 1048576 }')
    printf "equiv %s: eqcheck exit %d in %.0f s, peak memory %s GB\n" "$name" "$status" "$seconds" "$gigabytes"
    printf "%s %d %.0f %s\n" "$name" "$status" "$seconds" "$gigabytes" > "$work/figures.txt"
fi

# Exit codes of eqcheck: 0 equivalent, 1 not equivalent, 2 no answer,
# 3 to 5 refused or could not run.
case "$expect:$status" in
    equivalent:0)
        echo "equiv $name: PASS, equivalent"
        ;;
    different:1)
        echo "equiv $name: PASS, eqcheck reports the difference, as it must"
        ;;
    different:0)
        echo "equiv $name: FAIL, eqcheck called a netlist with a swapped gate equivalent"
        exit 1
        ;;
    *)
        echo "equiv $name: FAIL, eqcheck exit $status (see $work/output.txt, $work/eqcheck.log)"
        exit 1
        ;;
esac
