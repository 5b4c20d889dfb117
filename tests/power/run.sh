#!/bin/sh
# Four-state power cycle test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/scripts/power}
case_dir=${CASE:-$root/tests/cases/p4}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
python=${PYTHON_EXE:-python3}
srams="RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist"
mkdir -p "$out"

fail() {
  echo "FAIL power: $1"
  exit 1
}

# Collect the SRAM views and models
liberty="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for sram in $srams; do
  liberty="$liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib"
  models="$models $kit/sg13g2_sram/verilog/$sram.v"
done
for file in $liberty $models "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; do
  [ -r "$file" ] || fail "$file is missing"
done

# Elaborate the design for its register lists
if [ -z "$NETLIST" ]; then
  mode=rtl
  design="$root"/rtl/*.sv
  echo "power: RTL from $root/rtl"
  yosys -q -l "$out/yosys.log" -p "read_liberty -lib $liberty; read_slang $design --top azc_top; \
    hierarchy -top azc_top; proc; write_json $out/design.json; design -reset; read_liberty -lib $liberty; \
    read_slang $design --top azc_part; write_json $out/part.json" >/dev/null 2>&1 \
    || { tail -20 "$out/yosys.log"; fail "yosys could not read the RTL"; }
  part_ports="--part-ports $out/part.json"
else
  mode=netlist
  design=$NETLIST
  for file in $design; do
    [ -r "$file" ] || fail "netlist $file is missing"
  done
  echo "power: netlists $design"
  yosys -q -l "$out/yosys.log" -p "read_liberty -lib $liberty; read_verilog $design; hierarchy -top azc_top; \
    write_json $out/design.json" >/dev/null 2>&1 || { tail -20 "$out/yosys.log"; fail "yosys could not read the netlists"; }
  part_ports=""
fi
"$python" "$root/tests/power/power_state.py" --design "$out/design.json" --mode $mode $part_ports \
  --output "$out/power_state.svh" || fail "no register lists"

# Give the kit's flip-flops a clock-to-output delay in a run-time copy. With
# none, a flop behind a deeper branch of the clock tree samples data that an
# earlier branch has already changed in the same time step.
cells="$out/sg13g2_stdcell.v"
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"
grep -q 'buf #(0.1) (Q, int_fwire_IQ)' "$cells" || fail "no flop model was given a delay"

# Build the supply tasks
(cd "$out" && iverilog-vpi --name=supply "$root/tests/power/supply_vpi.c") > "$out/vpi.log" 2>&1 \
  || { cat "$out/vpi.log"; fail "the supply tasks did not build"; }

# Compile
echo "power: compiling the $mode testbench"
iverilog -g2012 -DFUNCTIONAL -s tb_power -I "$out" -o "$out/tb_power.vvp" \
  "$cells" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" $models $design "$root/tests/power/tb_power.sv" \
  > "$out/compile.log" 2>&1 || { tail -30 "$out/compile.log"; fail "the testbench did not compile"; }

# Run
plusargs="+case=$case_dir"
case "$FAULT" in
  "") ;;
  open_clamps) plusargs="$plusargs +open_clamps" ;;
  *) fail "unknown FAULT $FAULT" ;;
esac
echo "power: running the $mode testbench on $case_dir"
vvp -n -M "$out" -m supply "$out/tb_power.vvp" $plusargs 2>&1 | tee "$out/run.log"
grep -q "^PASS power" "$out/run.log" || { grep -q "^FAIL power" "$out/run.log" || echo "FAIL power: the simulation ended without a verdict"; exit 1; }
