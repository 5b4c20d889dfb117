#!/bin/sh
# Build and run the top-level smoke test with Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/top/smoke"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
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

echo "smoke: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module tb_top -Mdir "$out/obj" \
  "$out/kit_cells.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$root"/rtl/*.sv \
  "$root/tests/top/tb_top.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

echo "smoke: running"
"$out/obj/Vtb_top" | tee "$out/run.log"
grep -q "PASS" "$out/run.log"
