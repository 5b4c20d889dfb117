#!/bin/sh
# Tile read to output latency of partition 0, with the model's vectors
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/latency"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
case_name=${1:-p4}
mkdir -p "$out"

# Model the two kit cells that the RTL instantiates, because Verilator does not read the kit's primitives
cat > "$out/kit_cells.sv" <<'MODELS'
module sg13g2_and2_1 (output X, input A, input B);
  assign X = A & B;
endmodule

module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable;
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule
MODELS

echo "latency: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module azc_latency_tb -Mdir "$out/obj" -o azc_latency_tb \
  "$out/kit_cells.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$root"/rtl/*.sv \
  "$root/tests/latency/azc_latency_tb.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

echo "latency: running case $case_name"
cd "$root"
"$out/obj/azc_latency_tb" +case="$case_name" > "$out/run.log" 2>&1 || true
grep -v "^- " "$out/run.log"
grep -q "^LATENCY PASS" "$out/run.log" || { echo "FAIL: latency run"; exit 1; }

# Show that a limit below the measured latency fails
echo "latency: running case $case_name against a limit of 12 cycles, which must fail"
"$out/obj/azc_latency_tb" +case="$case_name" +limit=12 > "$out/run_limit12.log" 2>&1 || true
grep "^latency\|above the limit" "$out/run_limit12.log"
if grep -q "^LATENCY PASS" "$out/run_limit12.log"; then
  echo "FAIL: a limit of 12 cycles passed"
  exit 1
fi
echo "PASS"
