# Morbihan-AZC partition, scan shift

set clk_period 40.0
set port_mode shift

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift
# Hold scan_en and test_mode high, which selects the scan inputs and opens the
# clock gates.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Ports by interface
source [file join [file dirname [info script]] azc_part_ports.tcl]
