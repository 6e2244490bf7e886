#!/usr/bin/env bash
# Usage: count_steps.sh LOG_DIR NAME COMMAND [NAME COMMAND ...] [-- NAME COMMAND ...]...

log_dir=$1
shift
mkdir -p "$log_dir"

# Steps and their groups
# Each "--" starts a new group. The first group runs alone, and the groups
# after it then run side by side, each in its own order.
names=()
commands=()
groups=()
group=0
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
        group=$((group + 1))
        shift
        continue
    fi
    if [ $# -lt 2 ]; then
        echo "FAIL step '$1' has no command"
        echo "0 passed, 1 failed"
        exit 1
    fi
    names+=("$1")
    commands+=("$2")
    groups+=("$group")
    shift 2
done

log_of() {
    local slug
    slug=$(printf '%s' "${names[$1]}" | tr 'A-Z' 'a-z' | tr -cs 'a-z0-9' '-')
    printf '%s/%02d-%s.log' "$log_dir" $(($1 + 1)) "${slug%-}"
}

run_step() {
    local log start status seconds
    log=$(log_of "$1")
    echo "=== ${names[$1]}: ${commands[$1]}" > "$log"
    start=$(date +%s)
    sh -c "${commands[$1]}" >> "$log" 2>&1 < /dev/null
    status=$?
    seconds=$(( $(date +%s) - start ))
    echo "$status $seconds" > "$log.result"
    if [ $status -eq 0 ]; then
        echo "PASS ${names[$1]} ($seconds s)"
    else
        echo "FAIL ${names[$1]} ($seconds s), see $log"
    fi
}

run_group() {
    local step
    for step in "${!names[@]}"; do
        if [ "${groups[$step]}" = "$1" ]; then
            run_step "$step"
        fi
    done
}

start=$(date +%s)
rm -f "$log_dir"/*.log.result
run_group 0
for side in $(seq 1 "$group"); do
    run_group "$side" &
done
wait

# A step without a result counts as failed, so that none is lost.
passed=0
failed=0
for step in "${!names[@]}"; do
    result="$(log_of "$step").result"
    if [ -f "$result" ] && [ "$(cut -d' ' -f1 "$result")" = 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        [ -f "$result" ] || echo "FAIL ${names[$step]}: no result"
    fi
done

echo "All steps took $(( $(date +%s) - start )) s."
echo "$passed passed, $failed failed"
test "$failed" -eq 0
