#!/bin/sh
# Synthesize the solver alone and map it to the slow-corner library for a cell count and a timing estimate
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/solver/synth
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$out"
cd "$out"
echo "solver: synthesis with yosys"
yosys -q -l yosys.log -p "
  read_slang $root/rtl/azc_solver.sv $(echo $root/rtl/azc_solver_*.sv) \
    $root/rtl/azc_cmac.sv $root/rtl/azc_recip.sv $root/rtl/azc_kernel.sv $root/rtl/azc_part_adder.sv \
    $root/rtl/azc_part_prefix.sv --top azc_solver
  synth -top azc_solver -booth -flatten
  chformal -remove
  dfflibmap -liberty $lib
  abc -liberty $lib
  opt_clean
  tee -o cells.txt stat -liberty $lib
  write_verilog -noattr azc_solver_netlist.v
  write_verilog azc_solver_sources.v
"
grep -E "cells$|Chip area" cells.txt
echo "solver: timing at the slow corner"
cat > sta.tcl <<TCL
read_liberty $lib
read_verilog azc_solver_netlist.v
link_design azc_solver
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty 0.25 [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 0.005 [all_outputs]
report_checks -path_delay max -group_path_count 5 -digits 3 -format end
report_checks -path_delay max -digits 3 -fields {fanout}
TCL
sta -no_init -exit sta.tcl > sta.log 2>&1
grep -E "VIOLATED|MET" sta.log | head -8
echo "solver: placed timing estimate with openroad"
SOLVER_SYNTH=$out openroad -exit -no_init -threads 4 "$root/tests/solver/place_timing.tcl" > place_timing.log 2>&1
grep -E "^worst slack|^tns" place_timing.log
