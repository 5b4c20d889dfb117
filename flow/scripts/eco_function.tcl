# Functional ECO on a routed level

set ::clock_tree_built 1
source $::env(SCRIPTS)/load.tcl
load_stage
set block [ord::get_db_block]
set report_file $::env(REPORTS)/eco_function.txt
set report [open $report_file w]

proc note {text} {
  puts $::report $text
  puts "eco: $text"
}

proc is_fill {inst} {
  return [string match sg13g2_fill* [[$inst getMaster] getName]]
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [list [$wire length] [$wire count]]
}

proc timing_line {label} {
  note [format "%s: worst setup %.3f ns, TNS %.3f ns, worst hold %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Record the start database
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set start_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_wires [$net getName] [wire_signature $net]
  }
}
note "start: $::env(INPUT), [dict size $start_insts] instances, [dict size $start_wires] signal nets"

# Time the start on its own extraction, from a copy beside the result
file copy -force $::env(ECO_BASE_SPEF) $::env(OUT)/base.spef
read_corner_parasitics $::env(OUT)/base.spef
timing_line "before"

source $::env(SCRIPTS)/eco_patch.tcl

# Give the partition's pins their antenna areas, so that the nets into the
# partitions are checked too
if {[info exists ::env(ECO_PIN_ANTENNA)] && $::env(ECO_PIN_ANTENNA) ne ""} {
  source $::env(SCRIPTS)/apply_pin_antenna.tcl
  apply_pin_antenna $::env(ECO_PIN_ANTENNA)
  note "antenna areas: $::env(ECO_PIN_ANTENNA), [check_antennas] nets over the ratio before the patch"
}

# Free the rows of fill, and apply the patch
set fill_before 0
foreach inst [$block getInsts] {
  incr fill_before [is_fill $inst]
}
remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)
note "patch: $::env(ECO_PATCH), [dict size $added] cells added, [dict size $touched] nets touched"

# Legalize the added cells with every start instance held in place
proc place_added {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
}
place_added

# Route the touched nets again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS)/eco_function_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# Repair antennas on the new wires, and route the repaired nets again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  place_added
  detailed_route -output_drc $::env(REPORTS)/eco_function_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
save_stage

# Compare with the start
set fill_after 0
set moved {}
set resized {}
set new_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} {
    incr fill_after
    continue
  }
  if {![dict exists $start_insts $name]} {
    lappend new_insts [format "%s %s at %.2f %.2f" $name [[$inst getMaster] getName] \
      {*}[lmap coordinate [$inst getLocation] {expr {$coordinate / 1000.0}}]]
    continue
  }
  lassign [dict get $start_insts $name] location master
  if {$location ne [$inst getLocation]} {
    lappend moved $name
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set removed {}
dict for {name properties} $start_insts {
  if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill* [lindex $properties 1]]} {
    lappend removed $name
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} {
    lappend rerouted $name
  }
}
set outside [lmap name $rerouted {if {[dict exists $touched $name]} continue; set name}]

note "cells added: [llength $new_insts]"
foreach line [lsort $new_insts] {
  note "  $line"
}
note "cells removed: [llength $removed] [lsort $removed]"
note "cells resized: [llength $resized] [lsort $resized]"
note "instances moved: [llength $moved] [lsort $moved]"
note "fill cells: $fill_before before, $fill_after after"
note "nets routed again: [llength $rerouted], of which [llength $outside] outside the patch [lsort $outside]"
note "detailed route: $violations violations left"

# Time the result on a new extraction
set spef [regsub {\.odb(\.tmp)?$} $::env(OUTPUT) .spef]
exec env INPUT=$::env(OUTPUT) SPEF=$spef openroad -exit -no_init -threads 1 $::env(SCRIPTS)/extract.tcl >@ stdout 2>@ stderr
read_corner_parasitics $spef
timing_line "after"
report_checks -path_delay max -through [get_nets eco_*] -digits 3 -format full_clock_expanded
report_checks -path_delay min -through [get_nets eco_*] -digits 3 -format full_clock_expanded
close $report

set failed [expr {[llength $moved] + [llength $removed] + [llength $resized] + $violations}]
stage_result [format "functional ECO, %d cells added, %d moved, %d nets routed again, %d violations, setup %.3f ns, hold %.3f ns" \
  [llength $new_insts] [llength $moved] [llength $rerouted] $violations \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$failed} {
  error "eco: the patch moved, removed or resized start instances, or left routing violations"
}
