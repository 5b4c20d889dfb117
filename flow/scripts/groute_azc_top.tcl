# Top global route and antenna repair

set ::clock_tree_built 1
source $::env(SCRIPTS)/load.tcl
load_stage

source $::env(SCRIPTS)/chains.tcl

# Remove the cells that drive nothing, before anything is routed
remove_unloaded_cells

# Buffer the ports and split wires over GROUTE_MAX_WIRE_LENGTH on placement
# estimates, so that the repair on the routed level changes few nets: done there,
# they added 1,900 buffers, moved cells by up to 258 um and routed 9,168 nets
# again. After the global route buffer_ports stopped in the legalizer.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length $::env(GROUTE_MAX_WIRE_LENGTH)
detailed_placement

# Reserve capacity on the lower layers
# Metal2 and Metal3 are derated most, which halves detailed routing on this kit.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORTS)/groute_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Repair on routed parasitics, then route the whole top again
# The incremental route after the repair stopped on congestion (GRT-0116) where
# the first full route had no overflow, and a full route takes seconds here.
# Setup is repaired by unbuffering, sizing and swapping only: with buffering,
# the repair here strung packed chains of buffers on the multiplier paths.
remove_packed_buffer_chains
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(REPAIR_SETUP_ARGS) \
  -sequence unbuffer,sizeup,swap -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORTS)/groute_congestion_repair.rpt
estimate_parasitics -global_routing

# Repair antennas with the kit's diode, then route the changed nets again
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
check_placement
global_connect
check_antennas

estimate_parasitics -global_routing
report_tns
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
lassign [instance_areas] cells macros
stage_result [format "globally routed, worst setup %.3f ns (%.3f before repair), TNS %.3f ns, worst hold %.3f ns (%.3f before repair), cell area %.0f um2" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] $setup_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $hold_before $cells]
save_stage
