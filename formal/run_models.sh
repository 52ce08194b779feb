#!/usr/bin/env bash
# Murphi model runs
set -u

if [ $# -lt 2 ]; then
    echo "usage: run_models.sh OUTDIR MODEL.m..."
    exit 2
fi
outdir=$1
shift
mkdir -p "$outdir"

rumur=${RUMUR:-rumur}
cc=${CC:-cc}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-2}
plants=${MODEL_PLANTS:-3}
passed=0
failed=0

if ! command -v "$rumur" >/dev/null 2>&1; then
    echo "run_models: $rumur not found (Debian package rumur)"
    echo "0 passed, 1 failed"
    exit 1
fi

# check one model with one plant, expect "clean" or "error"
check() {
    local model=$1 plant=$2 expect=$3
    local name
    name=$(basename "$model" .m)_plant$plant
    local source=$outdir/$name.m
    local log=$outdir/$name.log

    echo "model $name: expecting $expect"
    if ! grep -q '^  PLANT: 0;' "$model"; then
        echo "  FAIL: no PLANT constant in $model"
        failed=$((failed + 1))
        return
    fi
    sed "s/^  PLANT: 0;/  PLANT: $plant;/" "$model" > "$source"

    # generate and compile the verifier
    if ! "$rumur" --quiet --threads "$threads" --pack-state off --output "$outdir/$name.c" "$source" > "$log" 2>&1 ||
       ! "$cc" -std=gnu11 -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread >> "$log" 2>&1; then
        echo "  FAIL: could not build the verifier, see $log"
        failed=$((failed + 1))
        return
    fi

    # run it within the time limit
    local start=$SECONDS
    timeout "$limit" "$outdir/$name" >> "$log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
    if [ "$status" -eq 124 ]; then
        echo "  FAIL: no result within $limit s"
        failed=$((failed + 1))
        return
    fi

    local result=unknown
    if grep -q 'No error found' "$log" && [ "$status" -eq 0 ]; then
        result=clean
    elif grep -q 'error(s) found' "$log"; then
        result=error
    fi
    local found
    found=$(grep -E 'Assertion failed|invariant .* failed|liveness .* failed|deadlock|undefined value' "$log" | head -1 | sed 's/^[[:space:]]*//')

    if [ "$result" = "$expect" ]; then
        echo "  PASS: $result in $seconds s, $states${found:+, $found}"
        passed=$((passed + 1))
    else
        echo "  FAIL: $result (exit $status) in $seconds s${found:+, $found}, see $log"
        failed=$((failed + 1))
    fi
}

# Check each model as written, then with each planted bug, which must be caught.
for model in "$@"; do
    if [ ! -f "$model" ]; then
        echo "model $model: FAIL, no such file"
        failed=$((failed + 1))
        continue
    fi
    check "$model" 0 clean
    for plant in $(seq 1 "$plants"); do
        check "$model" "$plant" error
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
