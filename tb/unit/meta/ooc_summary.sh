#!/bin/sh
# Pull resources and Fmax out of an out-of-context run
dir=$1
stat=$dir/stat.txt
log=$dir/pnr.log
for file in "$stat" "$log"; do
  if [ ! -s "$file" ]; then
    echo "ooc: missing $file" >&2
    exit 1
  fi
done

# count one cell type, zero when the report has no line for it
cells() {
  count=$(grep -E "^ +[0-9]+ +$1\$" "$stat" | awk '{print $1}' | head -n 1)
  echo "${count:-0}"
}
luts=$(cells LUT4)
if [ "$luts" -eq 0 ]; then
  echo "ooc: no LUT4 count in $stat" >&2
  exit 1
fi
echo "LUT4 $luts"
echo "TRELLIS_FF $(cells TRELLIS_FF)"
echo "DP16KD $(cells DP16KD)"
echo "MULT18X18D $(cells MULT18X18D)"
echo "TRELLIS_DPR16X4 $(cells TRELLIS_DPR16X4)"

# report each clock's frequency after routing, the last line per clock
clocks=$(grep -E "Max frequency for clock" "$log" | sed -E "s/.*clock '([^']+)'.*/\1/" | sort -u | wc -l)
fmax=$(grep -E "Max frequency for clock" "$log" | tail -n "$clocks")
if [ -z "$fmax" ]; then
  echo "ooc: no Fmax line in $log" >&2
  exit 1
fi
echo "$fmax" | sed -E 's/^Info: +//'
