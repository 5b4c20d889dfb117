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

# Simulations on the netlists, run beside the timing checks since each takes up
# to 45 minutes on one core
# Scan shift through every chain of both levels, and of the partition alone
check scan_shift_top sh "$root/scripts/signoff/scan_shift.sh" --out "$out/scan_shift_top" \
  "$top_netlist" "$part_netlist" &
check scan_shift_part sh "$root/scripts/signoff/scan_shift.sh" --top azc_part --chains 2 \
  --clocks clk --hold rst_n --out "$out/scan_shift_part" "$part_netlist" &

# Latency on the RTL and on the final netlists
check latency env OUT_DIR="$out/latency" sh "$root/tests/latency/run.sh" &
check latency_netlist env NETLIST="$top_netlist $part_netlist" OUT_DIR="$out/latency_netlist" \
  sh "$root/tests/latency/run.sh" &

# Four-state power test on the final netlists
check power_netlist env NETLIST="$top_netlist $part_netlist" OUT_DIR="$out/power" sh "$root/tests/power/run.sh" &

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

# IR sources of the top's configuration on the layout's supply taps, and a
# fault run with one tap moved by 10 um
check power_taps python3 "$root/scripts/signoff/power_taps.py" --config "$root/signoff/azc_top.toml" \
  --taps "$root/build/azc_top/power_taps.txt"
taps_fault() {
  mkdir -p "$out/power_taps_fault"
  awk '!/^#/ && !done { $3 = sprintf("%.2f", $3 + 10); done = 1 } { print }' \
    "$root/build/azc_top/power_taps.txt" > "$out/power_taps_fault/power_taps.txt"
  ! python3 "$root/scripts/signoff/power_taps.py" --config "$root/signoff/azc_top.toml" \
    --taps "$out/power_taps_fault/power_taps.txt"
}
check power_taps_fault taps_fault

# Wait for the simulations
wait

# Static IR drop of both levels added up, each rail
check ir_total python3 "$root/scripts/signoff/ir_total.py" \
  --top "$signoff_dir/azc_top/report.json" --part "$signoff_dir/azc_part/report.json"

# Fail the IR total on a partition report with 1.5% drops
ir_fault() {
  mkdir -p "$out/ir_fault"
  sed 's/"text": "[0-9.]* % (at most \([0-9.]*\)), [0-9.]* mV/"text": "1.5 % (at most \1), 18 mV/' \
    "$signoff_dir/azc_part/report.json" > "$out/ir_fault/report.json"
  grep -q '"text": "1.5 % (at most' "$out/ir_fault/report.json" || { echo "no IR figure to raise"; return 1; }
  python3 "$root/scripts/signoff/ir_total.py" --top "$signoff_dir/azc_top/report.json" \
    --part "$out/ir_fault/report.json" > "$out/ir_fault/ir_total.log" 2>&1 || true
  cat "$out/ir_fault/ir_total.log"
  grep -q '^FAIL ir_total: .* over 2.0 %' "$out/ir_fault/ir_total.log"
}
check ir_total_fault ir_fault

failed=$(grep -c '^FAIL' "$out/checks.txt")
echo "checks: $(grep -c '^PASS' "$out/checks.txt") passed, $failed failed"
[ "$failed" -eq 0 ]
