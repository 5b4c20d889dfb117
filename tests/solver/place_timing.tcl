# Placed timing estimate of the solver netlist at the slow corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(SOLVER_SYNTH)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $out/azc_solver_netlist.v
link_design azc_solver

create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty 0.25 [get_clocks clk]
set_input_delay 2.0 -clock clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 2.0 -clock clk [all_outputs]
set_false_path -from [get_ports rst_n]

# Place on a square core at half utilization
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 10 -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.6
source $platform/setRC.tcl
estimate_parasitics -placement

# Buffer high-fanout nets, then report the worst register-to-register paths
repair_design
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 3
report_worst_slack -max
report_tns
