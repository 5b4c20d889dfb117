# Morbihan-AZC partition, ports

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] azc_part_budgets.tcl]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets by interface
set clk_at [at_mean_arrival clk]
dict for {ports budget} [dict get $port_budgets $port_mode] {
  lassign $budget direction delay
  set objects [get_ports $ports]
  if {$direction eq "in"} {
    set_input_delay {*}$clk_at -max $delay $objects
    set_input_delay {*}$clk_at -min 0.0 $objects
  } else {
    set_output_delay {*}$clk_at -max $delay $objects
    set_output_delay {*}$clk_at -min 0.0 $objects
  }
}
