#!/bin/bash
# Unit testbench runner
mode=$1
log=$2
shift 2

echo "check_run: $*"
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -z "$summary" ]; then
  echo "check_run: no summary line (exit status $status), counted as a failure"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "check_run: exit status $status, counted as a failure"
  exit 1
fi

passed=$(echo "$summary" | cut -d' ' -f1)
failed=$(echo "$summary" | cut -d' ' -f3)
case $mode in
  pass)
    if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
      echo "check_run: pass ($summary)"
      exit 0
    fi
    echo "check_run: FAIL ($summary)"
    exit 1
    ;;
  fail)
    if [ "$failed" -gt 0 ]; then
      echo "check_run: planted fault caught ($summary)"
      exit 0
    fi
    echo "check_run: FAIL, planted fault not caught ($summary)"
    exit 1
    ;;
esac
echo "check_run: unknown mode $mode"
exit 1
