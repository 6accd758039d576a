#!/usr/bin/env bash
# ============================================================================
# ci_lane.sh : run CI steps in turn and record each result
# ============================================================================
# Usage: ci_lane.sh RESULTS LOG_DIR THREADS STEP...
# Every step runs even after a failure. A failed step's log tail is printed.
set -u
results=$1
logs=$2
threads=$3
shift 3
mkdir -p "$logs"
: > "$results"

for step in "$@"; do
    log="$logs/$(echo "$step" | tr '/' '_').log"
    start=$(date +%s)
    if make --no-print-directory THREADS="$threads" "$step" > "$log" 2>&1; then
        verdict=PASS
    else
        verdict=FAIL
    fi
    seconds=$(( $(date +%s) - start ))
    echo "$verdict $step" >> "$results"
    echo "$verdict $step (${seconds} s, log $log)"
    if [ "$verdict" = FAIL ]; then
        tail -n 30 "$log"
    fi
done
