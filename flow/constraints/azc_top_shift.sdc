# Morbihan-AZC top, scan shift

set clk_period 40.0
set pclk_period 40.0
set port_mode shift

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift
# Hold scan_en and test_mode high, which selects the scan inputs, opens the clock
# gates and the clamps, and passes the reset ports straight to the registers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Ports by interface
source [file join [file dirname [info script]] azc_top_ports.tcl]

# Crossings between clk and pclk
# No chain crosses between the clocks, which stay asynchronous in shift. Bound any
# remaining crossing as in the functional modes.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Power request
# pwr_iso_req only reaches a clk synchronizer, in shift as in the functional
# modes, so it keeps the same bound instead of a budget.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports pwr_iso_req]
set_false_path -hold -from [get_ports pwr_iso_req]
