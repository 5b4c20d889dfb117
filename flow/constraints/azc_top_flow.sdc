# Morbihan-AZC top, flow constraints

# Time the functional mode with scan_en free, so that the shift paths get hold
# repair. scan_en changes only between the slow shift cycles, and sign-off holds
# it in every mode, so it gets no budget here.
set scan_en_free 1
source [file join [file dirname [info script]] azc_top_func.sdc]
set_input_delay {*}$clk_at -max 0.0 [get_ports scan_en]

# scan_en also gates the scan outputs. Sign-off holds it constant in every mode,
# so that path never carries a transition; cut it here, where scan_en is free.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# Hold every functional port path to 0.3 ns of setup slack in the flow, so that
# at least 0.25 ns remain in the flat timing at sign-off, where a later routing
# change would otherwise eat into the neighbouring blocks' budgets.
set port_margin 0.3
set_input_delay {*}$clk_at -max [expr {3.9 + $port_margin}] [get_ports {in*_valid in*_data[*]}]
set_output_delay {*}$clk_at -max [expr {3.9 + $port_margin}] [get_ports in*_ready]
set_input_delay {*}$clk_at -max [expr {4.35 + $port_margin}] [get_ports out_ready]
set_output_delay {*}$clk_at -max [expr {4.35 + $port_margin}] [get_ports {out_valid out_data[*]}]
set_input_delay {*}$pclk_at -max [expr {8.0 + $port_margin}] $pclk_ports
set_output_delay {*}$pclk_at -max [expr {8.0 + $port_margin}] $pclk_outputs

# The scan inputs and outputs keep the functional mode's half-period budgets
# with the same margin. With the whole period here, scan_in[6] reached the
# first flop of u_part3's chain 0.142 ns late in sign-off's functional mode.
set_input_delay {*}$clk_at -max [expr {$clk_half + $port_margin}] $clk_test_ports
set_output_delay {*}$clk_at -max [expr {$clk_half + $port_margin}] $clk_test_outputs
set_input_delay {*}$pclk_at -max [expr {$pclk_half + $port_margin}] [get_ports scan_in[11]]
set_output_delay {*}$pclk_at -max [expr {$pclk_half + $port_margin}] [get_ports scan_out[11]]
