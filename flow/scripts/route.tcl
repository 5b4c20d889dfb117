# Detailed route

set ::clock_tree_built 1
source $::env(SCRIPTS)/load.tcl
load_stage

# Insert decap where the grid has room, ahead of routing so that Metal1 stays clean
if {$::env(DECAP_CELLS) ne ""} {
  foreach {cell capacitance} $::env(DECAP_CELLS) {
    lappend decaps $cell $capacitance
  }
  insert_decap -target_cap 1000 -cells $decaps
  global_connect
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

check_antennas

stage_result "detailed route, $violations violations left"
save_stage
