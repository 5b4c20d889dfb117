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

# The scan ports carry data only in shift, which sign-off times at a 40 ns period
# with 8 ns port budgets. At the functional period here their half-period budgets
# gave misses of up to 0.9 ns that no mode has, and the repair spent itself on
# them. They get the whole period instead.
set_input_delay {*}$clk_at -max 0.0 $clk_test_ports
set_output_delay {*}$clk_at -max 0.0 $clk_test_outputs
set_input_delay {*}$pclk_at -max 0.0 [get_ports scan_in[11]]
set_output_delay {*}$pclk_at -max 0.0 [get_ports scan_out[11]]
