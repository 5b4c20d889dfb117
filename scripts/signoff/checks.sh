#!/bin/sh
# Project checks on the final layouts

root=$(cd "$(dirname "$0")/../.." && pwd)
signoff_dir=${SIGNOFF_DIR:-$root/build/signoff}
out=${OUT_DIR:-$root/build/scripts}

# Build and sign-off folders of the levels
top_run=${TOP_RUN:-azc_top}
part_run=${PART_RUN:-azc_part}
export TOP_RUN=$top_run PART_RUN=$part_run

# CHECKS=early runs the checks that need only the final layouts and netlists,
# beside the top's sign-off, and CHECKS=late those that read the sign-off runs.
# Each phase counts its own checks.
phase=${CHECKS:-all}
case $phase in
  early|late|all) mkdir -p "$out" && : > "$out/checks_$phase.txt" ;;
  *) echo "checks: CHECKS must be early, late or all, not '$phase'"; exit 1 ;;
esac
results=$out/checks_$phase.txt
top_netlist=$root/build/$top_run/azc_top.v

rtl_dir=$root/rtl
part_netlist=$root/build/$part_run/azc_part.v

# Run one check, log it and note its result
check() {
  name=$1
  shift
  echo "checks: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name" | tee -a "$results"
  else
    tail -5 "$out/$name.log"
    echo "FAIL $name" | tee -a "$results"
  fi
}

if [ "$phase" != late ]; then

# Simulations on the netlists, run in the background since each takes up to 45
# minutes on one core
# Scan shift through every chain of both levels, and of the partition alone
check scan_shift_top sh "$root/scripts/signoff/scan_shift.sh" --out "$out/scan_shift_top" \
  "$top_netlist" "$part_netlist" &
check scan_shift_part sh "$root/scripts/signoff/scan_shift.sh" --top azc_part --chains 2 \
  --clocks clk --hold rst_n --out "$out/scan_shift_part" "$part_netlist" &

# Latency on the RTL and on the final netlists
check latency env OUT_DIR="$out/latency" RTL_DIR="$rtl_dir" sh "$root/tests/latency/run.sh" &
check latency_netlist env NETLIST="$top_netlist $part_netlist" OUT_DIR="$out/latency_netlist" \
  sh "$root/tests/latency/run.sh" &

# Four-state power test on the final netlists
check power_netlist env NETLIST="$top_netlist $part_netlist" OUT_DIR="$out/power" sh "$root/tests/power/run.sh" &

# Registers that drive the table SRAM, and each level's timing views against its
# own timing at every corner
check table_inputs python3 "$root/scripts/signoff/table_inputs.py" "$top_netlist"
check view_arcs_part make --no-print-directory -C "$root" -f flow/level.mk LEVEL=azc_part PROJECT_DIR="$root" view-arcs
check view_arcs_top make --no-print-directory -C "$root" -f flow/level.mk LEVEL=azc_top PROJECT_DIR="$root" view-arcs

# Partition utilization
check utilization env DB="$root/build/$part_run/final.odb" openroad -exit -no_init -threads 1 "$root/scripts/signoff/utilization.tcl"

# Spare cells of both levels and a picture of each level with its groups. Each
# cell outside the placement blockages must lie within two lattice pitches of a
# complete group, where the checkerboard leaves a corner empty, plus 20 um for
# a group's spread about its point: 168 um in the partition (74 um pitch) and
# 182 um at the top (81 um).
spares() {
  level=$1
  run=$2
  limit=$3
  mkdir -p "$out/spares"
  DB="$root/build/$run/final.odb" BOXES="$out/spares/${level}_layout.boxes" \
    openroad -exit -no_init -threads 1 "$root/flow/scripts/layout_boxes.tcl" || return 1
  DB="$root/build/$run/final.odb" REPORT="$out/spares/$level.txt" BOXES="$out/spares/${level}_spares.boxes" \
    SPARE_DISTANCE=$limit openroad -exit -no_init -threads 1 "$root/flow/scripts/spare_report.tcl" || return 1
  "${PYTHON_EXE:-python3}" "$root/flow/scripts/picture.py" "$out/spares/${level}_layout.boxes" \
    "$out/spares/${level}_spares.png" "$out/spares/${level}_spares.boxes"
}
check spares_part spares azc_part "$part_run" 168
check spares_top spares azc_top "$top_run" 182

# IR sources of the top's configuration on the layout's supply taps, and a
# fault run with one tap moved by 10 um
check power_taps python3 "$root/scripts/signoff/power_taps.py" --config "$root/signoff/azc_top_checks.toml" \
  --taps "$root/build/azc_top/power_taps.txt"
taps_fault() {
  mkdir -p "$out/power_taps_fault"
  awk '!/^#/ && !done { $3 = sprintf("%.2f", $3 + 10); done = 1 } { print }' \
    "$root/build/azc_top/power_taps.txt" > "$out/power_taps_fault/power_taps.txt"
  ! python3 "$root/scripts/signoff/power_taps.py" --config "$root/signoff/azc_top_checks.toml" \
    --taps "$out/power_taps_fault/power_taps.txt"
}
check power_taps_fault taps_fault

# Kit antenna deck on both final layouts, beside the simulations since the
# top takes about 20 minutes. Sign-off's antenna check sees the partitions
# only through their abstracts.
part_gds=${PART_GDS:-$root/build/$part_run/final.gds}
top_gds=${TOP_GDS:-$root/build/$top_run/final.gds}
antenna_python=${PYTHON_EXE:-python3}

# Fail the deck, and its strict copy, on one inverter of the partition with
# 1000 um of Metal2 on its input
antenna_fault() {
  fault_dir=$out/antenna_deck/fault${1:+_strict}
  mkdir -p "$fault_dir"
  "$antenna_python" "$root/scripts/signoff/antenna_fault.py" --gds "$part_gds" --out "$fault_dir/antenna_fault.gds" \
    || return 1
  "$antenna_python" "$root/scripts/signoff/antenna_deck.py" $1 --gds "$fault_dir/antenna_fault.gds" --top antenna_fault \
    --out "$fault_dir" > "$fault_dir/result.txt" 2>&1
  cat "$fault_dir/result.txt"
  grep -q '^antenna_deck: Ant.b_Metal2 [1-9]' "$fault_dir/result.txt" && grep -q '^FAIL antenna_deck: ' "$fault_dir/result.txt"
}
check antenna_deck_fault antenna_fault &
check antenna_deck_strict_fault antenna_fault --strict &

# Run the deck on both levels, and its strict copy, which reads a diffusion
# only where lower layers join it to the gate
check antenna_deck_part "$antenna_python" "$root/scripts/signoff/antenna_deck.py" --gds "$part_gds" --top azc_part \
  --out "$out/antenna_deck/azc_part" &
check antenna_deck_top "$antenna_python" "$root/scripts/signoff/antenna_deck.py" --gds "$top_gds" --top azc_top \
  --out "$out/antenna_deck/azc_top" &
check antenna_deck_part_strict "$antenna_python" "$root/scripts/signoff/antenna_deck.py" --strict --gds "$part_gds" \
  --top azc_part --out "$out/antenna_deck/azc_part_strict" &
check antenna_deck_top_strict "$antenna_python" "$root/scripts/signoff/antenna_deck.py" --strict --gds "$top_gds" \
  --top azc_top --out "$out/antenna_deck/azc_top_strict" &

# Space beside wide metal lines on both layouts, where the kit's deck passes
# two wide lines that face each other (rules M1.e to M5.f and TM2.bR), and on a
# small layout that breaks them three times
wide_space_fault() {
  fault_dir=$out/wide_space/fault
  mkdir -p "$fault_dir"
  "$antenna_python" "$root/scripts/signoff/wide_space_fault.py" --out "$fault_dir/wide_space_fault.gds" || return 1
  "$antenna_python" "$root/scripts/signoff/wide_space.py" --gds "$fault_dir/wide_space_fault.gds" \
    --top wide_space_fault --out "$fault_dir" > "$fault_dir/result.txt" 2>&1
  cat "$fault_dir/result.txt"
  grep -q '^wide_space: TM2.bR 2 ' "$fault_dir/result.txt" && grep -q '^wide_space: M2.e 1 ' "$fault_dir/result.txt" \
    && grep -q '^FAIL wide_space: ' "$fault_dir/result.txt"
}
check wide_space_fault wide_space_fault &
check wide_space_part "$antenna_python" "$root/scripts/signoff/wide_space.py" --gds "$part_gds" --top azc_part \
  --out "$out/wide_space/azc_part" &
check wide_space_top "$antenna_python" "$root/scripts/signoff/wide_space.py" --gds "$top_gds" --top azc_top \
  --out "$out/wide_space/azc_top" &

# Wait for the simulations and decks
wait
fi

if [ "$phase" != early ]; then

# Flat timing and the clock tree over both levels, each corner and mode
# Paths from and to the top's ports keep 0.25 ns of setup slack at the slow
# corner, so that the port budgets hold through a later routing change.
for corner in slow fast; do
  port_limit=0.0
  [ $corner = slow ] && port_limit=0.25
  for mode in func func_off shift; do
    check flat_timing_${corner}_$mode env CORNER=$corner MODES=$mode MIN_PORT_SLACK=$port_limit \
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
  PART_SPEF="$signoff_dir/$part_run/parasitics/slow_1p08V_125C.spef" sh "$root/tests/flat_annotation/run.sh"


# Static IR drop of both levels added up, each rail
check ir_total python3 "$root/scripts/signoff/ir_total.py" \
  --top "$signoff_dir/$top_run/report.json" --part "$signoff_dir/$part_run/report.json"

# Fail the IR total on a partition report with 1.5% drops
ir_fault() {
  mkdir -p "$out/ir_fault"
  sed 's/"text": "[0-9.]* % (at most \([0-9.]*\)), [0-9.]* mV/"text": "1.5 % (at most \1), 18 mV/' \
    "$signoff_dir/$part_run/report.json" > "$out/ir_fault/report.json"
  grep -q '"text": "1.5 % (at most' "$out/ir_fault/report.json" || { echo "no IR figure to raise"; return 1; }
  python3 "$root/scripts/signoff/ir_total.py" --top "$signoff_dir/$top_run/report.json" \
    --part "$out/ir_fault/report.json" > "$out/ir_fault/ir_total.log" 2>&1 || true
  cat "$out/ir_fault/ir_total.log"
  grep -q '^FAIL ir_total: .* over 2.0 %' "$out/ir_fault/ir_total.log"
}
check ir_total_fault ir_fault
fi

failed=$(grep -c '^FAIL' "$results")
echo "checks: $phase phase, $(grep -c '^PASS' "$results") passed, $failed failed"
[ "$failed" -eq 0 ]
