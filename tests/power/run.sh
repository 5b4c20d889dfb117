#!/bin/sh
# Four-state power cycle test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/scripts/power}
case_dir=${CASE:-$root/tests/cases/p4}
clamp=${CLAMP:-g_iso[1].u_psum_data/g_bit[0].u_iso}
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

# Elaborate, compile and run one design in its own folder: simulate NAME PLUSARGS FILES...
simulate() {
  run="$out/$1"
  run_plusargs=$2
  shift 2
  mkdir -p "$run"
  if [ "$mode" = rtl ]; then
    yosys -q -l "$run/yosys.log" -p "read_liberty -lib $liberty; read_slang $* --top azc_top; \
      hierarchy -top azc_top; proc; write_json $run/design.json; design -reset; read_liberty -lib $liberty; \
      read_slang $* --top azc_part; write_json $run/part.json" >/dev/null 2>&1 \
      || { tail -20 "$run/yosys.log"; fail "yosys could not read the RTL"; }
    part_ports="--part-ports $run/part.json"
  else
    yosys -q -l "$run/yosys.log" -p "read_liberty -lib $liberty; read_verilog $*; hierarchy -top azc_top; \
      write_json $run/design.json" >/dev/null 2>&1 || { tail -20 "$run/yosys.log"; fail "yosys could not read the netlists"; }
    part_ports=""
  fi
  "$python" "$root/tests/power/power_state.py" --design "$run/design.json" --mode $mode $part_ports \
    --output "$run/power_state.svh" || fail "no register lists"

  echo "power: compiling the $mode testbench in $run"
  iverilog -g2012 -DFUNCTIONAL -s tb_power -I "$run" -o "$run/tb_power.vvp" \
    "$cells" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" $models "$@" "$root/tests/power/tb_power.sv" \
    > "$run/compile.log" 2>&1 || { tail -30 "$run/compile.log"; fail "the testbench did not compile"; }

  echo "power: running the $mode testbench on $case_dir"
  vvp -n -M "$out" -m supply "$run/tb_power.vvp" +case="$case_dir" $run_plusargs 2>&1 | tee "$run/run.log"
  grep -q "^PASS power\|^FAIL power" "$run/run.log" || echo "FAIL power: the simulation ended without a verdict" >> "$run/run.log"
}

# Run the design as given, which must pass
if [ -z "$NETLIST" ]; then
  mode=rtl
  design="$root"/rtl/*.sv
  echo "power: RTL from $root/rtl"
else
  mode=netlist
  design=$NETLIST
  for file in $design; do
    [ -r "$file" ] || fail "netlist $file is missing"
    echo "power: netlist $file"
  done
fi
simulate design "" $design
grep -q "^PASS power" "$out/design/run.log" || fail "the $mode failed the test"
summary=$(grep "^power: [0-9]" "$out/design/run.log")

# Run it again with a broken clamp, which must fail. The netlist loses one
# clamp cell of the top; the RTL has its clamps forced open by test_mode.
if [ "$mode" = netlist ]; then
  set -- $design
  faulty="$out/fault/$(basename "$1" .v)_unclamped.v"
  mkdir -p "$out/fault"
  "$python" "$root/tests/power/remove_clamp.py" --netlist "$1" --clamp "$clamp" --output "$faulty" \
    || fail "no faulty netlist"
  shift
  echo "power: fault run on $faulty, which must fail"
  simulate fault "" "$faulty" "$@"
else
  echo "power: fault run with the clamps open, which must fail"
  simulate fault +open_clamps $design
fi
if grep -q "^PASS power" "$out/fault/run.log"; then
  fail "the fault run passed"
fi
unknown="unknown with the array off"
grep -q "$unknown" "$out/fault/run.log" || fail "the fault run failed, but not on an unknown always-on register or output"

# Quote the figures of the passing run
echo "$summary"
echo "power: the fault run failed as it must: $(grep -m 1 "$unknown" "$out/fault/run.log")"
echo "PASS power: $mode passes, and fails with a broken clamp"
