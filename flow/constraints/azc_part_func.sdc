# Morbihan-AZC partition, functional mode

set clk_period 8.695
set port_mode func

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# scan_en is low in functional operation. Only the flow's own constraints leave
# it free, so that the shift paths get hold repair.
if {![info exists scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Ports by interface
source [file join [file dirname [info script]] azc_part_ports.tcl]
