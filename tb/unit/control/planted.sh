#!/usr/bin/env bash
# Planted bugs in the control unit tests
set -u -o pipefail
cd "$(dirname "$0")/../../.."
build=${BUILD:-build}/control/planted
mkdir -p "$build"

# name, file, original text, planted text, testbench
bugs=(
  "geometry-root@rtl/control/kb_geometry.sv@assign fits = partial >= trial;@assign fits = partial > trial;@geometry"
  "events-clear-wins@rtl/control/kb_registers.sv@(events & ~cleared_events) | new_events@(events | new_events) & ~cleared_events@control"
  "spi-command-bit@rtl/control/kb_spi_slave.sv@count == 5'd7) begin@count == 5'd6) begin@control"
  "reset-order@rtl/top/kb_resets.sv@(|recent_hold) | !receive_released[1]@1'b0@control"
  "sizes-unfinished@rtl/control/kb_control.sv@assign capture_setting_send = geometry_current && @assign capture_setting_send = @control"
)

caught=0
for entry in "${bugs[@]}"; do
  IFS='@' read -r name file original planted bench <<<"$entry"
  echo "planted: $name in $file"
  copy="$build/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl tb "$copy/"
  ORIGINAL=$original PLANTED=$planted python3 -c '
import os, sys
path = sys.argv[1]
text = open(path).read()
open(path, "w").write(text.replace(os.environ["ORIGINAL"], os.environ["PLANTED"], 1))
' "$copy/$file"
  if cmp -s "$file" "$copy/$file"; then
    echo "planted: $name: FAIL, the pattern was not found"
    continue
  fi

  if [ "$bench" = geometry ]; then
    sources="$copy/rtl/pkg/kb_pkg.sv $copy/rtl/control/kb_geometry.sv $copy/tb/unit/control/geometry/tb_geometry.sv"
    top=tb_geometry
  else
    sources="$copy/rtl/pkg/kb_pkg.sv $(ls "$copy"/rtl/top/kb_*.sv "$copy"/rtl/control/kb_*.sv) $copy/tb/unit/control/control/tb_control.sv"
    top=tb_control
  fi
  verilator --binary --timing -j 2 -DKB_BEHAVIOURAL_PLL --timescale 1ns/1ps -Wno-fatal -Wno-UNUSEDPARAM \
    --Mdir "$copy/obj" --top-module "$top" -o "$top" $sources > "$copy/build.log" 2>&1 ||
    { echo "planted: $name: FAIL, the copy does not build"; continue; }
  "$copy/obj/$top" > "$copy/run.log" 2>&1
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$copy/run.log" | tail -n 1)
  if [ -n "$result" ] && ! grep -qE '^[0-9]+ passed, 0 failed$' <<<"$result"; then
    echo "planted: $name caught: $result, first miss: $(grep -m1 FAIL "$copy/run.log")"
    caught=$((caught + 1))
  else
    echo "planted: $name NOT caught: ${result:-no result line}"
  fi
done

echo "$caught passed, $((${#bugs[@]} - caught)) failed"
[ "$caught" -eq "${#bugs[@]}" ]
