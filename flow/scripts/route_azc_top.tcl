# Top detailed route

set ::clock_tree_built 1
source $::env(SCRIPTS)/load.tcl
load_stage

# Stop after five passes. On this top the fifth pass ran on one thread for half
# an hour and took the violations only from 74 to 55, and the next no faster,
# so what is left goes to the ECO stage and to the run record.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)
set violations [detailed_route_num_drvs]

check_antennas

stage_result "detailed route, $violations violations left"
save_stage
