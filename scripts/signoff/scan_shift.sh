#!/bin/sh
# Scan shift simulation
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
out=$root/build/scripts/scan_shift
top=azc_top
chains=12
scan_in=scan_in
scan_out=scan_out
enable=scan_en
test=test_mode
clocks="clk pclk"
hold="rst_n presetn"
period=40
seed=1
netlists=""

fail() {
  echo "FAIL scan_shift: $1"
  exit 1
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || case "$1" in -*) fail "$1 needs a value" ;; esac
  case "$1" in
    --top) top=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --scan-in) scan_in=$2; shift 2 ;;
    --scan-out) scan_out=$2; shift 2 ;;
    --enable) enable=$2; shift 2 ;;
    --test) test=$2; shift 2 ;;
    --clocks) clocks=$2; shift 2 ;;
    --hold) hold=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) netlists="$netlists $1"; shift ;;
  esac
done
[ -n "$netlists" ] || fail "no netlist given"
for netlist in $netlists; do
  [ -r "$netlist" ] || fail "netlist $netlist is missing"
done
mkdir -p "$out"
echo "scan_shift: $top from$netlists, $chains chains on $scan_in and $scan_out"

# Read the inputs of the top module and their widths
awk -v top="$top" '
  $1 == "module" { name = $2; sub(/\(.*/, "", name); inside = (name == top); if (inside) found = 1 }
  inside && $1 == "endmodule" { inside = 0 }
  inside && ($1 == "input" || $1 == "output") {
    line = $0
    sub(/^[ \t]*(input|output)[ \t]+(wire[ \t]+)?/, "", line)
    width = 1
    if (match(line, /^\[[0-9]+:[0-9]+\]/)) {
      range = substr(line, 2, RLENGTH - 2)
      split(range, bounds, ":")
      width = bounds[1] - bounds[2] + 1
      if (width < 0) width = -width + 2
      line = substr(line, RLENGTH + 1)
    }
    gsub(/[ \t;]/, "", line)
    count = split(line, names, ",")
    for (i = 1; i <= count; i++) if (names[i] != "") print $1, names[i], width
  }
  END { if (!found) exit 1 }
' $netlists > "$out/ports.txt" || fail "module $top is not in the netlists"

width_of() {
  awk -v name="$1" '$2 == name { print $3; found = 1 } END { if (!found) print 0 }' "$out/ports.txt"
}
[ "$(width_of "$scan_in")" = "$chains" ] || fail "$top has $(width_of "$scan_in") $scan_in bits, not $chains"
[ "$(width_of "$scan_out")" = "$chains" ] || fail "$top has $(width_of "$scan_out") $scan_out bits, not $chains"
for port in $enable $test $clocks $hold; do
  [ "$(width_of "$port")" = "1" ] || fail "$top has no one-bit port $port"
done

# Count the flip-flops of the flattened design, the longest a chain can be
srams=$(cat $netlists | grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' | sort -u)
liberty="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
models=""
for sram in $srams; do
  liberty="$liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib"
  models="$models $kit/sg13g2_sram/verilog/$sram.v"
done
[ -z "$srams" ] || models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $models"
yosys -q -l "$out/yosys.log" -p "read_liberty -lib $liberty; read_verilog $netlists; hierarchy -top $top; flatten; \
  tee -q -o $out/registers.txt select -count t:sg13g2_*df* t:sg13g2_dll* t:sg13g2_dlh*" > /dev/null 2>&1 \
  || { tail -20 "$out/yosys.log"; fail "yosys could not read the netlists"; }
limit=$(awk '{ print $1 }' "$out/registers.txt")
[ "$limit" -gt 0 ] 2>/dev/null || fail "no flip-flops in $top"
echo "scan_shift: $limit flip-flops in $top"

# Connect the design: clocks together, scan ports to the testbench, test
# controls and resets held high, every other input low
{
  echo "$top u_dut ("
  awk -v scan_in="$scan_in" -v scan_out="$scan_out" -v enable="$enable" -v test="$test" \
      -v clocks="$clocks" -v hold="$hold" '
    BEGIN {
      split(clocks, list, " "); for (i in list) clock[list[i]] = 1
      split(hold, list, " "); for (i in list) high[list[i]] = 1
    }
    {
      if ($2 == scan_in) value = "scan_in"
      else if ($2 == scan_out) value = "scan_out"
      else if ($1 == "output") next
      else if ($2 in clock) value = "clock"
      else if ($2 == enable || $2 == test || ($2 in high)) value = "1'\''b1"
      else value = $3 "'\''d0"
      line[++count] = sprintf("  .%s(%s)", $2, value)
    }
    END { for (i = 1; i <= count; i++) print line[i] (i < count ? "," : "") }
  ' "$out/ports.txt"
  echo ");"
} > "$out/scan_dut.svh"

# Give the kit's flip-flops a clock-to-output delay in a run-time copy. With
# none, a flop behind a deeper branch of the clock tree samples data that an
# earlier branch has already changed in the same time step.
cells="$out/sg13g2_stdcell.v"
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"
grep -q 'buf #(0.1) (Q, int_fwire_IQ)' "$cells" || fail "no flop model was given a delay"

# Compile and run
echo "scan_shift: compiling"
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -I "$out" -o "$out/scan_shift.vvp" \
  -P scan_shift_tb.CHAINS="$chains" -P scan_shift_tb.LIMIT="$limit" -P scan_shift_tb.PERIOD="$period" \
  -P scan_shift_tb.SEED="$seed" \
  "$cells" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" $models $netlists "$root/scripts/signoff/scan_shift_tb.sv" \
  > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | tail -30; fail "the testbench did not compile"; }
echo "scan_shift: shifting"
vvp -n "$out/scan_shift.vvp" 2>&1 | tee "$out/run.log"
grep -q "^PASS scan_shift" "$out/run.log" || { grep -q "^FAIL scan_shift" "$out/run.log" || echo "FAIL scan_shift: the simulation ended without a verdict"; exit 1; }
