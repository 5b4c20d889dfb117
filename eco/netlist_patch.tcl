# Release 1.1 netlist patch of azc_top

# The patch follows eco/rtl.patch, whose synthesis it must equal. The one-hot
# state of u_snapshot as synthesis encoded it: cstate[1] C_CHECK, cstate[2]
# C_WAIT_SOLVER, cstate[3] C_IDLE, cstate[4] C_ACK, cstate[5] C_LOAD; the
# register cstate[0] holds 0 only in C_WAIT_LOW. engine_addr holds read_word.

# Decode a START whose request has fallen before the engine started
add_gate eco_waiting sg13g2_or3_1 {A u_snapshot/cstate[1] B u_snapshot/cstate[2] C u_snapshot/cstate[5] X eco_state_waiting}
add_gate eco_drop sg13g2_nor2b_1 {A u_snapshot/request_sync B_N eco_state_waiting Y eco_start_dropped}
add_gate eco_keep sg13g2_inv_1 {A eco_start_dropped Y eco_start_kept}
add_gate eco_drop_wait sg13g2_and2_1 {A eco_start_dropped B u_snapshot/cstate[2] X eco_wait_dropped}

# Capture the configuration only under the request. The synchronizer's output
# drives six loads already, so the gate takes the request from the drop in
# C_WAIT_SOLVER, where the capture can happen.
insert_after_driver u_snapshot/_372_ Y eco_capture sg13g2_nor2b_1 B_N {A eco_wait_dropped}

# Return to C_IDLE and leave every other state
insert_before_pin {u_snapshot/cstate[3]$_DFF_PN0_} D eco_idle sg13g2_or2_1 A {B eco_start_dropped}
foreach {register name} {
  {u_snapshot/cstate[1]$_DFF_PN0_} eco_check
  {u_snapshot/cstate[2]$_DFF_PN0_} eco_wait_solver
  {u_snapshot/cstate[4]$_DFF_PN0_} eco_ack
  {u_snapshot/cstate[5]$_DFF_PN0_} eco_load
  {u_snapshot/engine_req$_DFFE_PN0P_} eco_engine_req
  {u_snapshot/engine_start$_DFF_PN0_} eco_engine_start
} {
  insert_before_pin $register D $name sg13g2_and2_1 A {B eco_start_kept}
}

# Hold GEOM_ERROR, and the table read address while waiting for the solver
insert_before_pin {u_snapshot/geom_error$_DFFE_PN0P_} D eco_geom_error sg13g2_mux2_1 A0 {A1 geom_error S eco_start_dropped}
for {set bit 0} {$bit < 4} {incr bit} {
  insert_before_pin "u_snapshot/engine_addr\[$bit\]\$_DFFE_PN0P_" D eco_read_word_$bit sg13g2_mux2_1 A0 \
    [list A1 "engine_addr\[$bit\]" S eco_wait_dropped]
}
