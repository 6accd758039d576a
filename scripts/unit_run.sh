#!/usr/bin/env bash
# ============================================================================
# unit_run.sh : run one unit bench binary and judge its log
# ============================================================================
# Usage: unit_run.sh FOLDER LOG_NAME PASS_PATTERN [PLUSARGS...]
# A run passes on exit 0, its pass line, and no error or failure line.
set -u
folder=$1
name=$2
pass=$3
shift 3
log="$folder/$name.log"

if "$folder/obj/sim" "$@" > "$log" 2>&1 \
    && grep -q -e "$pass" "$log" \
    && ! grep -q -e '^%Error' -e '^%Fatal' -e 'Assertion failed' -e 'FAIL' "$log"; then
    echo "PASS $(basename "$folder") $name"
else
    echo "FAIL $(basename "$folder") $name (see $log)"
    tail -n 5 "$log"
    exit 1
fi
