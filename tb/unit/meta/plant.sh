#!/bin/sh
# Show that every unit testbench fails on a planted bug
out=$1
here=$(dirname "$0")
root=$(cd "$here/../../.." && pwd)
status=0

# plant NAME UNIT TOP FILE PATTERN REPLACEMENT OTHER_FILES...
plant() {
  name=$1 unit=$2 top=$3 file=$4 pattern=$5 replacement=$6
  shift 6
  dir=$out/$name
  mkdir -p "$dir"
  echo "plant: $name, '$pattern' -> '$replacement' in $file"
  sed "s/$pattern/$replacement/" "$root/$file" > "$dir/$(basename "$file")"
  if cmp -s "$root/$file" "$dir/$(basename "$file")"; then
    echo "plant: pattern not found, the bug was not planted"
    status=1
    return
  fi
  if ! verilator --cc --exe --build -j 2 -O2 -CFLAGS "-O2 -std=c++17 -I$root/tb/unit/meta" \
      --top-module "$top" -Mdir "$dir/obj" "$@" "$dir/$(basename "$file")" \
      "$root/tb/unit/meta/${unit}_tb.cpp" > "$dir/build.log" 2>&1; then
    echo "plant: the planted copy does not build"
    status=1
    return
  fi
  "$dir/obj/V$top" > "$dir/test.log" 2>&1
  result=$?
  tail -n 1 "$dir/test.log"
  if [ "$result" -eq 0 ]; then
    echo "plant: $unit testbench passed with $name in place"
    status=1
  else
    echo "plant: $unit testbench caught $name"
  fi
}

plant crc crc kb_crc32 rtl/engine/kb_crc32.sv "32'hEDB88320" "32'hEDB88321"
plant grouping grouping kb_grouping rtl/engine/kb_grouping.sv "member_score > stored_entry.score" "member_score >= stored_entry.score" \
  "$root/rtl/pkg/kb_pkg.sv" "$root/rtl/engine/kb_crc32.sv"
plant handoff handoff kb_record_handoff rtl/engine/kb_record_handoff.sv "buffer_state\[request_buffer\] <= BUFFER_HELD" "buffer_state[request_buffer] <= BUFFER_FREE" \
  "$root/rtl/pkg/kb_pkg.sv"
plant frame frame kb_engine_frame rtl/engine/kb_engine_frame.sv "take_abort \&\& !mark.malformed" "take_abort \&\& mark.malformed" \
  "$root/rtl/pkg/kb_pkg.sv"

# a START taken with the sizes of another frame, and one given up too soon
plant frame_tag frame kb_engine_frame rtl/engine/kb_engine_frame.sv \
  "mark_geometry.tag == mark.frame_number\[GEOMETRY_TAG_BITS-1:0\]" "1'b1" "$root/rtl/pkg/kb_pkg.sv"
plant frame_wait frame kb_engine_frame rtl/engine/kb_engine_frame.sv \
  "parameter int GEOMETRY_WAIT = 64" "parameter int GEOMETRY_WAIT = 32" "$root/rtl/pkg/kb_pkg.sv"

# an abort one cycle longer, which holds a START past 131 cycles
plant frame_abort frame kb_engine_frame rtl/engine/kb_engine_frame.sv \
  "parameter int ABORT_CYCLES = 64" "parameter int ABORT_CYCLES = 65" "$root/rtl/pkg/kb_pkg.sv"

if [ "$status" -ne 0 ]; then
  echo "plant: failed"
  exit 1
fi
echo "plant: every planted bug was caught"
