# Morbihan-AZC top, ports

source /opt/signoff/sdc.tcl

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

# Ports by clock, and the clocks' mean arrival at the registers
set clk_ports [get_ports {in*_valid in*_data[*] out_ready}]
set clk_outputs [get_ports {in*_ready out_valid out_data[*]}]
set pclk_ports [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr pwr_iso_ack}]
set clk_chains {0 1 2 3 4 5 6 7 8 9 10}
set clk_test_ports [get_ports [lmap bit $clk_chains {string cat scan_in \[ $bit \]}]]
set clk_test_outputs [get_ports [lmap bit $clk_chains {string cat scan_out \[ $bit \]}]]
set clk_at [at_mean_arrival clk]
set pclk_at [at_mean_arrival pclk]

if {$port_mode eq "func"} {

  # Channel inputs, west edge
  set_input_delay {*}$clk_at -max 3.9 [get_ports {in*_valid in*_data[*]}]
  set_input_delay {*}$clk_at -min 0.0 [get_ports {in*_valid in*_data[*]}]
  set_output_delay {*}$clk_at -max 3.9 [get_ports in*_ready]
  set_output_delay {*}$clk_at -min 0.0 [get_ports in*_ready]

  # Output stream, east edge
  set_input_delay {*}$clk_at -max 4.35 [get_ports out_ready]
  set_input_delay {*}$clk_at -min 0.0 [get_ports out_ready]
  set_output_delay {*}$clk_at -max 4.35 [get_ports {out_valid out_data[*]}]
  set_output_delay {*}$clk_at -min 0.0 [get_ports {out_valid out_data[*]}]

  # APB and power control, south edge. pwr_iso_req goes straight into a clk
  # synchronizer and is bounded with the asynchronous inputs.
  set_input_delay {*}$pclk_at -max 8.0 $pclk_ports
  set_input_delay {*}$pclk_at -min 0.0 $pclk_ports
  set_output_delay {*}$pclk_at -max 8.0 $pclk_outputs
  set_output_delay {*}$pclk_at -min 0.0 $pclk_outputs

  # Test ports, south edge, at half the period of their clock. scan_en and
  # test_mode are timed on clk, which clocks most of their loads.
  set clk_half [expr {$clk_period / 2}]
  set pclk_half [expr {$pclk_period / 2}]
  set_input_delay {*}$clk_at -max $clk_half [concat $clk_test_ports [get_ports {scan_en test_mode}]]
  set_input_delay {*}$clk_at -min 0.0 [concat $clk_test_ports [get_ports {scan_en test_mode}]]
  set_input_delay {*}$pclk_at -max $pclk_half [get_ports scan_in[11]]
  set_input_delay {*}$pclk_at -min 0.0 [get_ports scan_in[11]]
  set_output_delay {*}$clk_at -max $clk_half $clk_test_outputs
  set_output_delay {*}$clk_at -min 0.0 $clk_test_outputs
  set_output_delay {*}$pclk_at -max $pclk_half [get_ports scan_out[11]]
  set_output_delay {*}$pclk_at -min 0.0 [get_ports scan_out[11]]

} else {

  # Every port at 8 ns in shift, on the clock of its chain or domain
  set clk_shift_inputs [concat $clk_ports $clk_test_ports [get_ports {scan_en test_mode rst_n}]]
  set pclk_shift_inputs [concat $pclk_ports [get_ports {scan_in[11] presetn}]]
  set_input_delay {*}$clk_at -max 8.0 $clk_shift_inputs
  set_input_delay {*}$clk_at -min 0.0 $clk_shift_inputs
  set_input_delay {*}$pclk_at -max 8.0 $pclk_shift_inputs
  set_input_delay {*}$pclk_at -min 0.0 $pclk_shift_inputs
  set_output_delay {*}$clk_at -max 8.0 [concat $clk_outputs $clk_test_outputs]
  set_output_delay {*}$clk_at -min 0.0 [concat $clk_outputs $clk_test_outputs]
  set_output_delay {*}$pclk_at -max 8.0 [concat $pclk_outputs [get_ports scan_out[11]]]
  set_output_delay {*}$pclk_at -min 0.0 [concat $pclk_outputs [get_ports scan_out[11]]]
}
