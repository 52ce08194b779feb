#!/bin/sh
# Run one unit testbench and judge its closing line
log=$1
shift
echo "run: $*"
rm -f "$log.status"
{ "$@"; echo $? > "$log.status"; } 2>&1 | tee "$log"
status=$(cat "$log.status" 2>/dev/null || echo 1)

# require the closing count line, with no failures
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -z "$summary" ]; then
  echo "run: no closing count line in $log"
  exit 1
fi
failures=$(echo "$summary" | sed -E 's/^[0-9]+ passed, ([0-9]+) failed$/\1/')
passes=$(echo "$summary" | sed -E 's/^([0-9]+) passed.*/\1/')
if [ "$status" -ne 0 ] || [ "$failures" -ne 0 ] || [ "$passes" -eq 0 ]; then
  echo "run: failed (exit $status, $summary)"
  exit 1
fi
echo "run: ok ($summary)"
