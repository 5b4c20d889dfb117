# Fill and final timing

set ::clock_tree_built 1
source $::env(SCRIPTS)/load.tcl
load_stage

# Fill the rows without decap, which breaks M1.b on this kit
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage

# Extract and time both corners, in a session of its own
set spef [regsub {\.odb(\.tmp)?$} $::env(OUTPUT) .spef]
exec env INPUT=$::env(OUTPUT) SPEF=$spef openroad -exit -no_init -threads 1 $::env(SCRIPTS)/extract.tcl >@ stdout 2>@ stderr
read_corner_parasitics $spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 3 -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3
report_clock_latency -include_internal_latency
report_check_types -max_capacitance -max_slew -violators
lassign [instance_areas] cells macros
stage_result [format "final, worst setup %.3f ns, TNS %.3f ns, worst hold %.3f ns, cell area %.0f um2 without fill" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $cells]
stage_result "final, [sta::max_capacitance_violation_count] capacitance and [sta::max_slew_violation_count] slew violations"

