#!/bin/sh
# Project checks on the final layouts

root=$(cd "$(dirname "$0")/../.." && pwd)
signoff_dir=${SIGNOFF_DIR:-$root/build/signoff}
out=${OUT_DIR:-$root/build/scripts}
top_netlist=$signoff_dir/azc_top/layout/final.v
part_netlist=$signoff_dir/azc_part/layout/final.v
mkdir -p "$out"
: > "$out/checks.txt"

# Run one check, log it and note its result
check() {
  name=$1
  shift
  echo "checks: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name" | tee -a "$out/checks.txt"
  else
    tail -5 "$out/$name.log"
    echo "FAIL $name" | tee -a "$out/checks.txt"
  fi
}

# Flat timing and the clock tree over both levels, each corner and mode
for corner in slow fast; do
  for mode in func func_off shift; do
    check flat_timing_${corner}_$mode env CORNER=$corner MODES=$mode \
      REPORT_DIR="$out/flat_timing/$corner" sta -no_init -exit "$root/scripts/signoff/flat_timing.tcl"
  done
done
for corner in slow typical fast; do
  for mode in func func_off shift; do
    check clock_tree_${corner}_$mode env CORNER=$corner MODES=$mode \
      REPORT_DIR="$out/clock_tree/$corner" sta -no_init -exit "$root/scripts/signoff/clock_tree.tcl"
  done
done

# Fail the flat check on a partition net left out of the parasitics
check flat_annotation env OUT_DIR="$out/flat_annotation" \
  PART_SPEF="$signoff_dir/azc_part/parasitics/slow_1p08V_125C.spef" sh "$root/tests/flat_annotation/run.sh"

# Partition utilization
check utilization openroad -exit -no_init -threads 1 "$root/scripts/signoff/utilization.tcl"

# Scan shift through every chain of both levels, and of the partition alone
check scan_shift_top sh "$root/scripts/signoff/scan_shift.sh" --out "$out/scan_shift_top" \
  "$top_netlist" "$part_netlist"
check scan_shift_part sh "$root/scripts/signoff/scan_shift.sh" --top azc_part --chains 2 \
  --clocks clk --hold rst_n --out "$out/scan_shift_part" "$part_netlist"

# Latency on the RTL, and the four-state power test on the final netlists
check latency sh "$root/tests/latency/run.sh"
check power_netlist env NETLIST="$top_netlist $part_netlist" OUT_DIR="$out/power" sh "$root/tests/power/run.sh"

failed=$(grep -c '^FAIL' "$out/checks.txt")
echo "checks: $(grep -c '^PASS' "$out/checks.txt") passed, $failed failed"
[ "$failed" -eq 0 ]
