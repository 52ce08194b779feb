#!/usr/bin/env bash
# Reference model load profiles through the cycle model
set -u

if [ $# -lt 4 ]; then
    echo "usage: run_profiles.sh KBCYCLE KBMODEL OUTDIR CASCADE... -- FRAME..."
    exit 2
fi
kbcycle=$1
kbmodel=$2
outdir=$3
shift 3

cascades=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    cascades+=("$1")
    shift
done
shift
frames=("$@")
mkdir -p "$outdir"

# windows of a 1280x720 frame over the nine scales
windows=1689731
passed=0
failed=0

for cascade in "${cascades[@]}"; do
    for frame in "${frames[@]}"; do
        name=$(basename "$cascade" .cascade)_$(basename "$frame" .pgm)
        profile=$outdir/$name.csv
        echo "profile $name"

        # export the profile and the frame's evaluation counts
        if ! line=$("$kbmodel" --no-payload --cascade "$cascade" --load-profile "$profile" "$frame"); then
            echo "  FAIL: kbmodel did not run"
            failed=$((failed + 1))
            continue
        fi
        early=$(echo "$line" | sed -n 's/^frame [0-9]* flags 0x[0-9a-f]* records [0-9]* raw [0-9]* early \([0-9]*\) late \([0-9]*\)$/\1/p')
        late=$(echo "$line" | sed -n 's/^frame [0-9]* flags 0x[0-9a-f]* records [0-9]* raw [0-9]* early \([0-9]*\) late \([0-9]*\)$/\2/p')
        if [ -z "$early" ] || [ -z "$late" ]; then
            echo "  FAIL: unparsed kbmodel output: $line"
            failed=$((failed + 1))
            continue
        fi

        # A frame at 5 evaluations a window must be carried, one above may go either way. The
        # cascades are tuned to 0.05 of their average, so 5.05 still counts as 5.
        expect=()
        if [ $(( (early + late) * 100 )) -gt $((windows * 505)) ]; then
            expect=(--expect-either)
        fi
        average=$(( (early + late) * 1000 / windows ))
        printf '  %d.%03d evaluations a window, %s\n' $((average / 1000)) $((average % 1000)) \
            "$([ ${#expect[@]} -gt 0 ] && echo 'either outcome allowed' || echo 'must be carried')"
        if "$kbcycle" "${expect[@]}" --load-profile "$profile" > "$outdir/$name.txt" 2>&1; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
        grep -E '^(PASS|FAIL) |late lanes:|tail after' "$outdir/$name.txt" | sed 's/^/  /'
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
