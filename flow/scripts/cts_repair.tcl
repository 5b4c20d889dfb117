# Timing repair on the built tree

# Read the constraints again with the clock propagated, so that the port budgets
# count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_dont_use_cells
estimate_parasitics -placement

# Clock arrival over every register clock pin, slowest corner
proc clock_arrivals {} {
  set low 1e9
  set high -1e9
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      continue
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    incr count
  }
  return [list $count $low $high]
}
lassign [clock_arrivals] count low high
stage_result [format "tree built, insertion %.3f to %.3f ns over %d register clock pins, skew %.3f ns, worst setup %.3f ns, worst hold %.3f ns" \
  $low $high $count [expr {$high - $low}] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair setup, then hold, on both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(REPAIR_SETUP_ARGS) -verbose
source $::env(SCRIPTS)/chains.tcl
if {[remove_packed_buffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence unbuffer,sizeup,swap -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
lassign [clock_arrivals] count low high
lassign [instance_areas] cells macros
stage_result [format "repaired, worst setup %.3f ns, TNS %.3f ns, worst hold %.3f ns, insertion %.3f to %.3f ns, skew %.3f ns, cell area %.0f um2, utilization %.1f%%" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $low $high [expr {$high - $low}] $cells \
  [expr {100.0 * $cells / ([core_area_um2] - $macros)}]]
