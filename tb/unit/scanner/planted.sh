#!/usr/bin/env bash
# Planted bugs for the crossbar and scanner tests
set -u
build=$1
table=${2:-tb/unit/scanner/planted.txt}
verilate="verilator --cc --exe --build -j 2 -Wno-fatal -CFLAGS -O2"
scanner_rtl="rtl/pkg/kb_pkg.sv rtl/engine/kb_scanner_select.sv rtl/engine/kb_stage_evaluator.sv rtl/engine/kb_scanner_table.sv rtl/engine/kb_scanner_output.sv rtl/engine/kb_scanner_fetch.sv rtl/engine/kb_scanner_pick.sv rtl/engine/kb_scanner.sv"
caught=0
missed=0

while read -r line; do
  [ -z "$line" ] || [ "${line:0:1}" = "#" ] && continue
  unit=$(echo "$line" | awk -F ' @@ ' '{print $1}')
  file=$(echo "$line" | awk -F ' @@ ' '{print $2}')
  expression=$(echo "$line" | awk -F ' @@ ' '{print $3}')
  test=$(echo "$line" | awk -F ' @@ ' '{print $4}')
  work=$build/$unit
  rm -rf "$work"
  mkdir -p "$work"

  # plant the bug in a copy
  sed "$expression" "$file" > "$work/$(basename "$file")"
  if cmp -s "$file" "$work/$(basename "$file")"; then
    echo "scanner-planted: $unit: FAIL: the bug was not planted"
    missed=$((missed + 1))
    continue
  fi
  sources=""
  case $test in
    crossbar|crossbar_lanes*) sources="rtl/pkg/kb_pkg.sv rtl/engine/kb_scanner_select.sv rtl/engine/kb_strip_crossbar.sv" ;;
    scanner_a|scanner_b) sources="$scanner_rtl" ;;
  esac
  sources=$(echo "$sources" | sed "s#$file#$work/$(basename "$file")#")

  # Build crossbar_lanesN with N lanes in a copy of the package, for faults
  # that only a second lane group can show.
  if [ "${test#crossbar_lanes}" != "$test" ]; then
    lanes=${test#crossbar_lanes}
    sed "s/localparam int LATE_LANES = [0-9]*;/localparam int LATE_LANES = $lanes;/" rtl/pkg/kb_pkg.sv > "$work/kb_pkg.sv"
    if ! grep -q "localparam int LATE_LANES = $lanes;" "$work/kb_pkg.sv"; then
      echo "scanner-planted: $unit: FAIL: LATE_LANES not set to $lanes"
      missed=$((missed + 1))
      continue
    fi
    sources=$(echo "$sources" | sed "s#rtl/pkg/kb_pkg.sv#$work/kb_pkg.sv#")
  fi

  # build and run the test on the copy
  echo "scanner-planted: $unit: building the $test test with the bug"
  case $test in
    crossbar|crossbar_lanes*)
      $verilate --top-module crossbar_harness --prefix Vcrossbar_harness -Mdir "$work/obj" -o test \
        tb/unit/scanner/kb_pkg.vlt $sources tb/unit/crossbar/crossbar_harness.sv "$PWD/tb/unit/crossbar/crossbar_test.cpp" > "$work/build.log" 2>&1
      run="$work/obj/test 1 5000" ;;
    scanner_a)
      $verilate -CFLAGS "-DFIRST_SCALE=0 -DLAST_SCALE=0" -GFIRST_SCALE=0 -GLAST_SCALE=0 --top-module scanner_harness \
        --prefix Vscanner_harness -Mdir "$work/obj" -o test tb/unit/scanner/kb_pkg.vlt $sources \
        tb/unit/scanner/scanner_harness.sv "$PWD/tb/unit/scanner/scanner_test.cpp" > "$work/build.log" 2>&1
      run="$work/obj/test 1" ;;
    scanner_b)
      $verilate -CFLAGS "-DFIRST_SCALE=1 -DLAST_SCALE=8" -GFIRST_SCALE=1 -GLAST_SCALE=8 --top-module scanner_harness \
        --prefix Vscanner_harness -Mdir "$work/obj" -o test tb/unit/scanner/kb_pkg.vlt $sources \
        tb/unit/scanner/scanner_harness.sv "$PWD/tb/unit/scanner/scanner_test.cpp" > "$work/build.log" 2>&1
      run="$work/obj/test 1" ;;
    *)
      echo "scanner-planted: $unit: FAIL: unknown test $test"
      missed=$((missed + 1))
      continue ;;
  esac
  if [ ! -x "$work/obj/test" ]; then
    echo "scanner-planted: $unit: FAIL: the test did not build"
    tail -20 "$work/build.log"
    missed=$((missed + 1))
    continue
  fi

  # The test must end with failures, or stop at an RTL assertion, and a non-zero status.
  $run > "$work/run.log" 2>&1
  status=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -1)
  failures=$(echo "$summary" | awk '{print $3}')
  assertion=$(grep -m 1 -o 'Assertion failed in .*' "$work/run.log")
  if [ "$status" -ne 0 ] && { [ -n "$assertion" ] || { [ -n "$failures" ] && [ "$failures" -gt 0 ]; }; }; then
    echo "scanner-planted: $unit: caught (${assertion:-$summary})"
    caught=$((caught + 1))
  else
    echo "scanner-planted: $unit: FAIL: not caught (status $status, '${summary:-no summary}')"
    missed=$((missed + 1))
  fi
done < "$table"

echo "scanner-planted: $caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
