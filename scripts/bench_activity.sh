#!/bin/bash
# Bench run on a netlist with its power window dumped
set -euo pipefail
bench=$1
run=$2
out_dir=$3
mkdir -p "$out_dir"

# Run the bench whole and find the window that it reports
echo "bench activity: $run, full run"
"$bench" +test="$run" +period_ns=1.0 > "$out_dir/$run.full.log"
from_ns=$(sed -n 's/^FIGURE power_from_ns //p' "$out_dir/$run.full.log")
to_ns=$(sed -n 's/^FIGURE power_to_ns //p' "$out_dir/$run.full.log")
if [ -z "$from_ns" ] || [ -z "$to_ns" ] || ! grep -qx 'BENCH PASS' "$out_dir/$run.full.log"; then
  echo "bench activity: $run printed no power window or did not pass, see $out_dir/$run.full.log"
  exit 1
fi
echo "bench activity: $run passed, window $from_ns to $to_ns ns"

# Run it again up to the window's end with the dump
"$bench" +test="$run" +period_ns=1.0 +dump_file="$out_dir/$run.saif.new" +dump_from_ns="$from_ns" +dump_to_ns="$to_ns" > "$out_dir/$run.dump.log"
grep -q '^power window: closed' "$out_dir/$run.dump.log" || { echo "bench activity: $run stopped before the window closed"; exit 1; }

# Check that the second run retraced the first up to its stop
grep -v -e '^power window:' -e '^- ' "$out_dir/$run.dump.log" > "$out_dir/$run.dump.lines"
lines=$(wc -l < "$out_dir/$run.dump.lines")
if ! head -n "$lines" "$out_dir/$run.full.log" | cmp -s - "$out_dir/$run.dump.lines"; then
  echo "bench activity: $run took another course with the dump, compare $out_dir/$run.full.log and $out_dir/$run.dump.log"
  exit 1
fi
{ echo "FIGURE power_from_ns $from_ns"; echo "FIGURE power_to_ns $to_ns"; } > "$out_dir/$run.window"
mv "$out_dir/$run.saif.new" "$out_dir/$run.saif"
echo "bench activity: $run retraced $lines lines of the full run, $(du -h "$out_dir/$run.saif" | cut -f1) in $out_dir/$run.saif"
