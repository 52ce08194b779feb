#!/usr/bin/env bash
# Planted bugs for the crossbar and scanner tests
set -u
build=$1
table=${2:-tb/unit/scanner/planted.txt}
verilate="verilator --cc --exe --build -j 2 -Wno-fatal -CFLAGS -O2"
scanner_rtl="rtl/pkg/kb_pkg.sv rtl/engine/kb_scanner_select.sv rtl/engine/kb_stage_evaluator.sv rtl/engine/kb_scanner_table.sv rtl/engine/kb_scanner_output.sv rtl/engine/kb_scanner_fetch.sv rtl/engine/kb_scanner_pick.sv rtl/engine/kb_scanner.sv"
crossbar_rtl="rtl/pkg/kb_pkg.sv rtl/engine/kb_scanner_select.sv rtl/engine/kb_strip_crossbar.sv"

# Split a row into unit, file, line, faulty line, test and reason.
fields=()
split_row() {
  mapfile -t fields < <(awk -F ' @@ ' '{for (i = 1; i <= NF; i++) print $i}' <<< "$1")
}

sources_of() {
  case $1 in
    crossbar|crossbar_lanes[2-7]) echo "$crossbar_rtl" ;;
    scanner_a|scanner_b) echo "$scanner_rtl" ;;
  esac
}

# Count the lines of a file that read as the given text, indentation aside.
count_lines() {
  LINE_TEXT=$2 awk '
    { text = $0; sub(/^[ \t]+/, "", text); sub(/[ \t\r]+$/, "", text) }
    text == ENVIRON["LINE_TEXT"] { found++ }
    END { print found + 0 }' "$1"
}

# Replace that line with the faulty one, keeping its indentation.
plant() {
  LINE_TEXT=$2 FAULTY_TEXT=$3 awk '
    {
      text = $0; sub(/^[ \t]+/, "", text); sub(/[ \t\r]+$/, "", text)
      if (text == ENVIRON["LINE_TEXT"]) {
        match($0, /^[ \t]*/)
        print substr($0, 1, RLENGTH) ENVIRON["FAULTY_TEXT"]
        next
      }
      print
    }' "$1"
}

# Check every row before building anything. A row whose line is missing or
# not unique stops the run, because a skipped row would look like a pass.
echo "scanner-planted: checking the rows of $table"
[ -f "$table" ] || { echo "scanner-planted: FAIL: no table $table"; exit 1; }
bad=0
rows=0
while IFS= read -r line; do
  [ -z "$line" ] || [ "${line:0:1}" = "#" ] && continue
  rows=$((rows + 1))
  split_row "$line"
  if [ "${#fields[@]}" -ne 6 ]; then
    echo "scanner-planted: FAIL: row $rows has ${#fields[@]} fields, expected 6: $line"
    bad=$((bad + 1))
    continue
  fi
  unit=${fields[0]} file=${fields[1]} original=${fields[2]} faulty=${fields[3]} test=${fields[4]} reason=${fields[5]}
  if [ -z "$(sources_of "$test")" ]; then
    echo "scanner-planted: $unit: FAIL: unknown test $test"
    bad=$((bad + 1))
  elif [[ " $(sources_of "$test") " != *" $file "* ]]; then
    echo "scanner-planted: $unit: FAIL: $file is not a source of the $test test"
    bad=$((bad + 1))
  elif [ ! -f "$file" ]; then
    echo "scanner-planted: $unit: FAIL: no file $file"
    bad=$((bad + 1))
  elif [ "$original" = "$faulty" ] || [ -z "$faulty" ] || [ -z "$reason" ]; then
    echo "scanner-planted: $unit: FAIL: the faulty line or the reason is missing"
    bad=$((bad + 1))
  else
    found=$(count_lines "$file" "$original")
    if [ "$found" -ne 1 ]; then
      echo "scanner-planted: $unit: FAIL: the line is found $found times in $file, expected exactly once: $original"
      bad=$((bad + 1))
    fi
  fi
done < "$table"
if [ "$bad" -ne 0 ] || [ "$rows" -eq 0 ]; then
  echo "scanner-planted: FAIL: $bad of $rows rows are wrong, no test was built"
  exit 1
fi
echo "scanner-planted: $rows rows, each naming exactly one line"

caught=0
missed=0
while IFS= read -r line; do
  [ -z "$line" ] || [ "${line:0:1}" = "#" ] && continue
  split_row "$line"
  unit=${fields[0]} file=${fields[1]} original=${fields[2]} faulty=${fields[3]} test=${fields[4]}
  work=$build/$unit
  copy=$work/$(basename "$file")
  rm -rf "$work"
  mkdir -p "$work"

  # plant the bug in a copy and make sure exactly that line changed
  plant "$file" "$original" "$faulty" > "$copy"
  changed=$(diff "$file" "$copy" | grep -c '^>')
  if [ "$changed" -ne 1 ] || [ "$(wc -l < "$file")" -ne "$(wc -l < "$copy")" ]; then
    echo "scanner-planted: $unit: FAIL: $changed lines changed in the copy, expected 1"
    exit 1
  fi
  sources=$(sources_of "$test" | sed "s#$file#$copy#")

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
