# Timing repair at the slow and fast corners

source $::env(SCRIPTS)/load.tcl
load_stage
estimate_parasitics -placement

# Return the repair buffers in series chains of at least the given length, where each
# buffer drives exactly one pin, the next repair buffer
proc buffer_chains {length} {
  set next {}
  set has_previous {}
  foreach inst [get_cells -hierarchical *rebuffer*] {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] \
      -filter "direction == input"]
    if {[llength $loads] == 1} {
      set load [get_cells -of_objects [lindex $loads 0]]
      if {[string match *rebuffer* [get_full_name $load]]} {
        dict set next [get_full_name $inst] [get_full_name $load]
        dict set has_previous [get_full_name $load] 1
      }
    }
  }
  set chained {}
  dict for {first -} $next {
    if {[dict exists $has_previous $first]} {
      continue
    }
    set chain [list $first]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $length} {
      lappend chained {*}$chain
    }
  }
  return $chained
}

# Repair setup on both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(REPAIR_SETUP_ARGS) -verbose

# Remove long chains of repair buffers, then size and swap without buffering
# repair_timing can string dozens of buffers along a path that it then fails to
# close, which costs more than it gains. The names are always listed, since
# remove_buffers without them strips every buffer in the design.
set chains [buffer_chains 4]
puts "repair: [llength $chains] chained repair buffers"
if {[llength $chains]} {
  remove_buffers {*}$chains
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
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $utilization [llength $chains]]
save_stage
