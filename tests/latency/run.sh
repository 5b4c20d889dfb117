#!/bin/sh
# Tile read to output latency of partition 0, with the model's vectors
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/latency}
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
case_name=${1:-p4}
limit=${2:-15}
mkdir -p "$out"

# Model the clock gate, which the kit's Liberty gives no function
cat > "$out/kit_gate.sv" <<'MODELS'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable;
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule
MODELS

if [ -z "$NETLIST" ]; then
  # Model the RTL's one other kit cell, because Verilator does not read the kit's primitives
  mode=RTL
  cat > "$out/kit_cells.sv" <<'MODELS'
module sg13g2_and2_1 (output X, input A, input B);
  assign X = A & B;
endmodule
MODELS
  rtl_dir=${RTL_DIR:-$root/rtl}
  design="$out/kit_cells.sv $rtl_dir/*.sv"
  defines=""
  echo "latency: RTL from $rtl_dir"
else
  mode=netlist
  for file in $NETLIST; do
    [ -r "$file" ] || { echo "FAIL: netlist $file is missing"; exit 1; }
    echo "latency: netlist $file"
  done

  # Show the tile banks' read enable pins of the partition netlist
  awk '/RM_IHPSG13_1P_512x64_c2_bm_bist \\u_tile[01]\/u_macro / { instance = substr($2, 2) }
       instance != "" && /\.A_REN\(/ {
         net = $0
         sub(/.*\.A_REN\(\\?/, "", net)
         sub(/ *\).*/, "", net)
         print "latency: read enable of the netlist is pin A_REN of " instance ", net " net
         found++
         instance = ""
       }
       END { if (found != 2) exit 1 }' $NETLIST \
    || { echo "FAIL: the netlists hold no u_tile0/u_macro and u_tile1/u_macro with an A_REN pin"; exit 1; }

  # Take the kit cells' functions from the typical Liberty
  liberty="${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  echo '`timescale 1ns / 1ps' > "$out/kit_cells.v"
  yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; proc; opt_clean; \
    write_verilog -noattr $out/kit_cells_body.v" > /dev/null 2>&1 || { tail -20 "$out/cells.log"; exit 1; }
  cat "$out/kit_cells_body.v" >> "$out/kit_cells.v"
  design="$out/kit_cells.v $NETLIST"
  defines="-DNETLIST"
fi

echo "latency: building the $mode testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $defines \
  --top-module azc_latency_tb -Mdir "$out/obj" -o azc_latency_tb \
  "$out/kit_gate.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  $design \
  "$root/tests/latency/azc_latency_tb.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

echo "latency: running case $case_name on the $mode, limit $limit cycles"
cd "$root"
"$out/obj/azc_latency_tb" +case="$case_name" +limit="$limit" > "$out/run.log" 2>&1 || true
grep -v "^- " "$out/run.log"
grep -q "^LATENCY PASS" "$out/run.log" || { echo "FAIL: latency run"; exit 1; }

# Show that a limit below the measured latency fails
measured=$(sed -n 's/^latency \([0-9][0-9]*\) cycles.*/\1/p' "$out/run.log")
[ -n "$measured" ] || { echo "FAIL: no latency line in $out/run.log"; exit 1; }
low=$((measured - 1))
echo "latency: running case $case_name on the $mode against a limit of $low cycles, which must fail"
"$out/obj/azc_latency_tb" +case="$case_name" +limit=$low > "$out/run_limit$low.log" 2>&1 || true
grep "^latency\|above the limit" "$out/run_limit$low.log"
if grep -q "^LATENCY PASS" "$out/run_limit$low.log"; then
  echo "FAIL: a limit of $low cycles passed"
  exit 1
fi
if ! grep -q "above the limit of $low" "$out/run_limit$low.log"; then
  echo "FAIL: the run against $low cycles failed for another reason"
  exit 1
fi
echo "PASS latency: $measured cycles on the $mode (limit $limit)"
