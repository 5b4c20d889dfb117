#!/bin/sh
# Flat annotation fault test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/flat_annotation}
corner_name=slow_1p08V_125C
part_spef=${PART_SPEF:-$root/build/signoff/azc_part/parasitics/$corner_name.spef}
faulty_spef="$out/$corner_name.spef"
mkdir -p "$out"
if [ ! -r "$part_spef" ]; then
  echo "FAIL: $part_spef is missing"
  exit 1
fi

# Drop the first prefix adder net that has a driver and a load
echo "flat_annotation: removing one loaded net from $part_spef"
awk -v removed="$out/removed.txt" '
  /^\*NAME_MAP/ { in_map = 1 }
  /^\*(PORTS|D_NET)/ { in_map = 0 }
  in_map && /^\*[0-9]+ / { name[$1] = $2 }
  /^\*D_NET / { block = $0 "\n"; in_net = 1; net = $2; driver = ""; loads = 0; next }
  in_net {
    block = block $0 "\n"
    if ($1 == "*I" && $3 == "O") { driver = $2 }
    if ($1 == "*I" && $3 == "I") { loads++ }
    if ($1 != "*END") { next }
    in_net = 0
    if (!done && name[net] ~ /\/u_add_/ && driver != "" && loads > 0) {
      split(driver, part, ":")
      print name[net], name[part[1]] ":" part[2], loads > removed
      done = 1
      next
    }
    printf "%s", block
    next
  }
  { print }
  END { if (!done) exit 1 }
' "$part_spef" > "$faulty_spef" || { echo "FAIL: no loaded prefix adder net found in $part_spef"; exit 1; }
read net driver loads < "$out/removed.txt"
echo "flat_annotation: removed $net, driven by $driver with $loads loads"

# Run the flat timing check on it, which must stop on the four copies' drivers
echo "flat_annotation: running flat_timing.tcl, which must fail"
status=0
env CORNER=slow MODES=func PART_SPEF="$faulty_spef" REPORT_DIR="$out/report" \
  sta -no_init -exit -threads 4 "$root/scripts/signoff/flat_timing.tcl" > "$out/flat_timing.log" 2>&1 || status=$?
grep 'drivers\|^FAIL\|^PASS' "$out/flat_timing.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL: flat_timing.tcl passed with a loaded net missing"
  exit 1
fi
if ! grep -q '^FAIL flat_timing: 4 loaded drivers are not fully annotated' "$out/flat_timing.log"; then
  echo "FAIL: flat_timing.tcl failed for another reason than the missing net"
  exit 1
fi

# Match the listed drivers against the removed net's driver
expected=$(echo "$driver" | tr -d '\\' | tr ':' '/')
for instance in u_part0 u_part1 u_part2 u_part3; do
  if ! tr -d '\\' < "$out/report/unannotated_func.txt" | grep -qxF "unannotated $instance/$expected"; then
    echo "FAIL: $instance/$expected is not listed in $out/report/unannotated_func.txt"
    exit 1
  fi
done
echo "PASS: the missing net fails the check at each of the four copies"
