#!/bin/sh
# Every bench run of a design description from random register states
# Usage: random_start_bench.sh DESIGN_JSON OUT_DIR SEED... [-- rtl/FILE.v=COPY ...]
design=$1
out=$2
shift 2
seeds=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    seeds="$seeds $1"
    shift
done
[ "$1" = "--" ] && shift
mkdir -p "$out"

# Sources, with copies standing in for some files
files=""
for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design"); do
    use=$file
    for swap in "$@"; do
        case "$swap" in "$file="*) use=${swap#*=} ;; esac
    done
    files="$files $use"
done
bench=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design")
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")

# Registers start at random values, as in gate simulation
verilator --binary -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --Mdir "$out/obj" -o bench --top-module renderer_tb \
    rtl/model/*.v tb/kit_cells.v $files $bench > "$out/build.log" 2>&1 || {
    echo "FAIL random start: the bench does not build, see $out/build.log"
    exit 1
}

runs=0
failed=0
for seed in $seeds; do
    python3 -c "import json, sys; [print(p) for p in json.load(open(sys.argv[1]))['bench']['plusargs']]" "$design" > "$out/plusargs.txt"
    while read -r arguments; do
        runs=$((runs + 1))
        log="$out/run_$runs.log"
        # shellcheck disable=SC2086
        timeout 120 "$out/obj/bench" +verilator+seed+$seed +verilator+rand+reset+2 $arguments +period_ns=$period > "$log" 2>&1
        status=$?
        # The simulator's own report follows the bench's last line, each line led by '- '
        last=$(grep -v -e '^- ' -e '^$' "$log" | tail -1)
        if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -i 'assertion failed' "$log"; then
            failed=$((failed + 1))
            echo "fail seed $seed $arguments: $(grep -m1 -i -E 'assertion failed|BENCH FAIL' "$log")"
        fi
    done < "$out/plusargs.txt"
done

if [ $runs -eq 0 ]; then
    echo "FAIL random start: no run"
    exit 1
fi
if [ $failed -ne 0 ]; then
    echo "FAIL random start: $failed of $runs runs failed"
    exit 1
fi
echo "PASS random start: $runs runs from random registers (seeds$seeds)"
