# Morbihan-AZC partition, flow constraints

# Time the functional mode with scan_en free, so that the shift paths get hold
# repair. scan_en changes only between the slow shift cycles, and sign-off holds
# it in every mode.
set scan_en_free 1
source [file join [file dirname [info script]] azc_part_func.sdc]

# scan_en also gates the scan outputs. Sign-off holds it constant in every mode,
# so that path never carries a transition; cut it here, where scan_en is free.
# Timed with the functional budgets at each end, it missed by 3.25 ns, and the
# repair strung buffers on it until the global route failed (GRT-0228).
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
