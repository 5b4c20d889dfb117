# Timing repair at the slow and fast corners

source $::env(SCRIPTS)/load.tcl
source $::env(SCRIPTS)/chains.tcl
load_stage
estimate_parasitics -placement

# Repair setup on both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(REPAIR_SETUP_ARGS) -verbose

# Shorten packed chains of repair buffers, then size and swap without buffering
set chained [remove_packed_buffer_chains]
if {$chained} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence unbuffer,sizeup,swap -verbose
}

# Repair hold on both corners
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
lassign [instance_areas] cells macros
set utilization [expr {100.0 * $cells / ([core_area_um2] - $macros)}]
stage_result [format "worst setup %.3f ns, TNS %.3f ns, worst hold %.3f ns, utilization %.1f%%, %d chained buffers removed" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $utilization $chained]
save_stage
