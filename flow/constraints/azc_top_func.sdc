# Morbihan-AZC top, functional mode

set clk_period 8.695
set pclk_period 20.0
set port_mode func

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode
# test_mode is static and low in functional operation. Held free, it would time a
# path from the port through the clamp enables to in*_ready that no operation has.
set_case_analysis 0 [get_ports test_mode]

# Scan enable
# scan_en is low in functional operation. Only the flow's own constraints leave
# it free, so that the shift paths get hold repair.
if {![info exists scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Ports by interface
source [file join [file dirname [info script]] azc_top_ports.tcl]

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing ends in a synchronizer or a qualified
# handshake, so bound its data path to 8 ns and leave hold to the synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous inputs
# pwr_iso_req is a level that only a clk synchronizer samples, and rst_n and presetn
# are asserted asynchronously and released through synchronizers. All three get a
# bound instead of a budget.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn pwr_iso_req}]
set_false_path -hold -from [get_ports {rst_n presetn pwr_iso_req}]
