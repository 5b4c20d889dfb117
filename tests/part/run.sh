#!/bin/bash
# Partition unit test: builds and runs the testbench at one and two lanes,
# then checks that a corrupted expectation, a word step of two and a lane
# count of 3 all fail.
set -e -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/part/sim
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

sources="$root/rtl/azc_part.sv $root/rtl/azc_part_writer.sv $root/rtl/azc_part_reader.sv \
  $root/rtl/azc_part_lane.sv $root/rtl/azc_part_adder.sv $root/rtl/azc_part_prefix.sv $root/rtl/azc_part_psum.sv \
  $root/rtl/azc_sram_512x64.sv $root/rtl/azc_sram_64x64.sv \
  $models/RM_IHPSG13_1P_512x64_c2_bm_bist.v $models/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $models/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $root/tests/part/azc_part_tb.sv"

build() {
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module azc_part_tb -GLANES="$1" -Mdir "$out/lanes$1" -o azc_part_tb $sources \
    > "$out/build_lanes$1.log" 2>&1 || { tail -20 "$out/build_lanes$1.log"; return 1; }
}

for lanes in 1 2; do
  echo "building LANES = $lanes"
  build $lanes
  echo "running LANES = $lanes"
  "$out/lanes$lanes/azc_part_tb" | tee "$out/run_lanes$lanes.log"
done

echo "running LANES = 2 with one expected value corrupted"
if "$out/lanes2/azc_part_tb" +inject > "$out/run_inject.log" 2>&1; then
  echo "FAIL: corrupted expectation passed"
  exit 1
fi
grep -m1 ERROR "$out/run_inject.log"

echo "running LANES = 2 with a word step of two"
if "$out/lanes2/azc_part_tb" +skip > "$out/run_skip.log" 2>&1; then
  echo "FAIL: word step of two passed"
  exit 1
fi
grep -m1 "azc_part_reader.sv.*Assertion failed" "$out/run_skip.log"

echo "building LANES = 3"
if verilator --lint-only -DFUNCTIONAL --top-module azc_part -GLANES=3 $sources > "$out/build_lanes3.log" 2>&1; then
  echo "FAIL: LANES = 3 elaborated"
  exit 1
fi
grep -m1 azc_part_lanes_must_be_1_or_2 "$out/build_lanes3.log"

echo "PASS"
