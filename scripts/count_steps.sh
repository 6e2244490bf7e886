#!/bin/sh
# Runs named steps in order, logs each, and prints one PASS or FAIL line per
# step and a closing "N passed, N failed" line. Exits 1 if any step failed.
# Usage: count_steps.sh LOG NAME COMMAND [NAME COMMAND ...]

log=$1
shift
passed=0
failed=0
: > "$log"

while [ $# -ge 2 ]; do
    name=$1
    command=$2
    shift 2
    echo "=== $name: $command" >> "$log"
    start=$(date +%s)
    if sh -c "$command" >> "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($(( $(date +%s) - start )) s), see $log"
    fi
done

if [ $# -ne 0 ]; then
    echo "FAIL a step has no command"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0
