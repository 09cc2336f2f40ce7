#!/usr/bin/env bash
# Sign-off of the block from the checkout: the flow to GDS, the whole sign-off
# run, then the project's own measures. Every step runs, so that one miss does
# not hide the next; the script exits 1 if any step failed.
#
#   scripts/make_signoff.sh FLOW_DIR THREADS RECORD [RELEASE] [JOBS]
#
# THREADS is the flow's thread count (4 or 8, part of every stage's key, so
# that the layout repeats); JOBS, THREADS unless given, is the sign-off run's
# -j, which changes no figure of the layout.
# RECORD is the run record written at the end: the commit, the threads, each
# step's verdict, wall time and peak memory, and the sign-off verdict line.
# RELEASE=1 runs the sign-off step with --release in place of --record: the
# release bars, any open item failing, and the figures held to the committed
# record (runs/signoff.csv) of an earlier make signoff.

set -u

flow_dir=$1
threads=$2
record=$3
release=${4:-0}
jobs=${5:-$threads}
release_flag=(--record)
if [ "$release" = 1 ]; then
    release_flag=(--release)
fi

mkdir -p "$(dirname "$record")"
logs=$(dirname "$record")/make_signoff_logs
rm -rf "$logs"
mkdir -p "$logs"

commit=$(git rev-parse --short=7 HEAD)
if ! git diff --quiet HEAD --; then
    commit="$commit (with uncommitted changes)"
fi

# Memory in use on the whole machine, sampled every 5 s while a step runs:
# the sign-off command starts many tools, and only the machine's figure
# holds them all.
memory_used_mb() {
    awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {avail = $2} END {printf "%d", (total - avail) / 1024}' /proc/meminfo
}

failed=0
rows=()

run_step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local start_s=$SECONDS
    local base_mb
    base_mb=$(memory_used_mb)
    local peak_mb=$base_mb
    "$@" > "$log" 2>&1 &
    local pid=$!
    while kill -0 "$pid" 2> /dev/null; do
        local now_mb
        now_mb=$(memory_used_mb)
        if [ "$now_mb" -gt "$peak_mb" ]; then
            peak_mb=$now_mb
        fi
        sleep 5
    done
    wait "$pid"
    local status=$?
    local verdict=pass
    if [ "$status" -ne 0 ]; then
        verdict="FAIL (exit $status)"
        failed=1
    fi
    local wall_s=$((SECONDS - start_s))
    rows+=("$(printf '%-34s %-16s %8d %10d' "$name" "$verdict" "$wall_s" "$((peak_mb - base_mb))")")
    echo "make signoff: $name: $verdict, $wall_s s"
}

# The hand-off views go before the sign-off run, which compares the
# committed views with them ([[rebuilt]]).
config=signoff/dmt.toml
layout=$flow_dir/final/dmt
run_step flow              make FLOW_DIR="$flow_dir" THREADS="$threads" gds
run_step handoff           make FLOW_DIR="$flow_dir" handoff
run_step signoff           signoff run "$config" -j "$jobs" "${release_flag[@]}" -D layout="$layout"
run_step check-route       make FLOW_DIR="$flow_dir" check-route check-route-bad check-route-blank-bad
run_step check-floorplan   make FLOW_DIR="$flow_dir" check-floorplan check-floorplan-bad check-floorplan-chain-bad check-floorplan-utilization-bad check-floorplan-reset-sync-bad
run_step scan              make FLOW_DIR="$flow_dir" scan-flush scan-flush-bad scan-enable-slew scan-enable-slew-bad scan-reorder-bad
run_step clock             make FLOW_DIR="$flow_dir" clock-report clock-report-bad clock-report-taps trunk-bad hold-breakdown
run_step vt-and-stages     make FLOW_DIR="$flow_dir" check-vt check-vt-bad lane-stages lane-stages-bad
run_step handoff-checks    make FLOW_DIR="$flow_dir" handoff-check handoff-check-bad handoff-review handoff-review-bad
# The grid at the goal rate's power: the routed grid solved at the whole
# run's instance powers and at those powers scaled to the goal rate
# (specification, Power grid); an estimate beside the ir check.
run_step grid              make FLOW_DIR="$flow_dir" GRID_RUN=build/signoff/dmt grid-power grid-power-bad grid-goal-ir grid-goal-ir-bad

verdict_line=$(grep -E '^SIGNOFF ' "$logs/signoff.log" | tail -1)
if [ -z "$verdict_line" ]; then
    verdict_line="no verdict line in the sign-off log"
    failed=1
fi

# Only SIGNOFF PASS signs the block off; OPEN, with items on the pending
# list, exits 0 from the command but fails here.
case "$verdict_line" in
    "SIGNOFF PASS"*) ;;
    *) failed=1 ;;
esac

{
    echo "make signoff"
    echo "commit       $commit"
    echo "threads      $threads (flow), -j $jobs (sign-off run)"
    echo "release      $([ "$release" = 1 ] && echo "yes (--release)" || echo no)"
    echo "config       $config"
    echo "layout       $layout"
    echo "date         $(date -u '+%Y-%m-%d %H:%M UTC')"
    echo "sign-off     $verdict_line"
    echo
    printf '%-34s %-16s %8s %10s\n' "step" "verdict" "wall (s)" "peak (MB)"
    for row in "${rows[@]}"; do
        echo "$row"
    done
    echo
    echo "Peak is the machine's memory in use above the step's start, sampled every 5 s."
} > "$record"
cat "$record"

if [ "$failed" -ne 0 ]; then
    echo "make signoff: a step failed; see $logs"
    exit 1
fi
