#!/bin/sh
# Build and run the solver testbench against vectors from the reference model
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/solver/sim
mkdir -p "$out"
echo "solver: generating vectors"
python3 "$root/tests/solver/gen_vectors.py" "$out/vectors"
python3 "$root/tests/solver/gen_vectors.py" --random 0 --corrupt "$out/corrupt" > /dev/null
echo "solver: building with verilator"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-LATCH \
  --top-module azc_solver_tb -Mdir "$out/obj" -o azc_solver_tb \
  "$root/tests/solver/azc_solver_tb.sv" "$root/rtl/azc_solver.sv" "$root"/rtl/azc_solver_*.sv \
  "$root/rtl/azc_cmac.sv" "$root/rtl/azc_recip.sv" "$root/rtl/azc_kernel.sv" \
  "$root/rtl/azc_part_adder.sv" "$root/rtl/azc_part_prefix.sv" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
echo "solver: running against a corrupted expectation, which must fail"
"$out/obj/azc_solver_tb" +vectors="$out/corrupt" > "$out/corrupt.log"
if ! grep -q "^SOLVER FAIL" "$out/corrupt.log"; then
  echo "solver: the testbench did not detect the corrupted weight"
  exit 1
fi
grep -m 1 "phase" "$out/corrupt.log"
echo "solver: running"
"$out/obj/azc_solver_tb" +vectors="$out/vectors" | tee "$out/run.log"
grep -q "^SOLVER PASS" "$out/run.log"
