# Hold repair on the routed level

set ::clock_tree_built 1
source $::env(SCRIPTS)/load.tcl
source $::env(SCRIPTS)/chains.tcl
source $::env(SCRIPTS)/useful_skew.tcl
source $::env(SCRIPTS)/antenna.tcl
load_stage
set block [ord::get_db_block]

# Repair hold on extracted parasitics
# The placement estimate puts the SRAM clock pins early and the extraction late,
# and the SRAMs need 0.84 ns of hold at the slow corner, so these misses are
# only seen here.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set spef [regsub {\.odb$} $::env(INPUT) .spef]
exec env SPEF=$spef openroad -exit -no_init -threads 1 $::env(SCRIPTS)/extract.tcl >@ stdout 2>@ stderr
read_corner_parasitics $spef
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
global_route -start_incremental

# Buffer the ports and repair slew and capacitance on placement estimates, then
# setup and hold on the extraction. Without an estimate the resizer takes the
# nets of the buffers that it adds as unloaded, and 75 SRAM data inputs were
# left at up to 0.98 ns of slew against 0.595. Sign-off's extraction reads the
# SRAM output loads about a third above this one, and its slack some 0.35 ns
# below, so the repair keeps margins on both. Long wires get buffers too: a
# lane operand drove 160 fF through a single-strength flop and buffer, within
# every limit but 0.3 ns late at sign-off.
# A level that buffers its ports and splits long wires at global route sets
# ECO_BUFFER_PORTS to 0 and leaves ECO_MAX_WIRE_LENGTH empty.
estimate_parasitics -placement
if {![info exists ::env(ECO_BUFFER_PORTS)] || $::env(ECO_BUFFER_PORTS)} {
  buffer_ports -inputs -outputs
}
set wire_limit {}
if {[info exists ::env(ECO_MAX_WIRE_LENGTH)] && $::env(ECO_MAX_WIRE_LENGTH) ne ""} {
  set wire_limit [list -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)]
}
set cap_margin $::env(ECO_DESIGN_MARGIN)
if {[info exists ::env(ECO_CAP_MARGIN)] && $::env(ECO_CAP_MARGIN) ne ""} {
  set cap_margin $::env(ECO_CAP_MARGIN)
}
repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $cap_margin {*}$wire_limit
read_corner_parasitics $spef

# Delay the clocks that the level names for useful skew, and advance others
add_useful_skew
set advanced [advance_clocks]

# Shorten the packed chains of repair buffers that earlier stages left. Repair
# setup by sizing and swapping first, and only then with buffering too, to a
# smaller margin where ECO_BUFFER_MARGIN is set: buffering from the start strung
# a chain of twenty buffers on a multiplier path in run backend-3, and after the
# sizing it gained 0.14 ns on the layout of run backend-4 but lost more once its
# nets were routed. Unbuffering stopped the repair with RSZ-0074,
# since a merged net has no global route. A packed chain that the repair leaves
# is reported, not removed, for the same reason.
remove_packed_buffer_chains
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap -verbose
if {$::env(ECO_BUFFER_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(ECO_BUFFER_MARGIN) -sequence sizeup,swap,buffer -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set packed [packed_buffer_chains 25.0]
puts "chains: [llength $packed] packed chains of repair buffers left by the repair"

# Mend the endpoints that the repair leaves with a delay cell at the pin
set mended 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1]
  puts "eco: round $round, [llength $paths] hold misses"
  if {![llength $paths]} {
    break
  }
  foreach path $paths {
    set pin [get_property $path endpoint]
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -load_pins $pin -buffer_name hold_delay_[incr mended] \
      -net_name hold_delay_net -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  }
}
detailed_placement
check_placement
global_connect

# Unroute every net whose pins were added, moved or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net $advanced {
  dict set changed [$net getName] $net
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [dict size $changed] nets routed again, $mended delay cells at pins"

# Bound the detailed router's passes where the level sets a limit
set route_limit {}
if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
  set route_limit [list -droute_end_iter $::env(ECO_ROUTE_END_ITER)]
}
set violations 0
if {[dict size $changed]} {
  detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1 {*}$route_limit
  set violations [detailed_route_num_drvs]
}

# Give the partition's pins their antenna areas, so that the nets into the
# partitions are judged whole
if {[info exists ::env(PIN_ANTENNA)] && $::env(PIN_ANTENNA) ne ""} {
  source $::env(SCRIPTS)/apply_pin_antenna.tcl
  apply_pin_antenna $::env(PIN_ANTENNA)
}

# Repair antennas on the detailed wires with a margin, whether or not the
# router counts a violation
set diodes [repair_antenna_margin $route_limit]
if {$diodes} {
  set violations [detailed_route_num_drvs]
}

# The router's passes can leave a few violations at pins that they cannot
# reach (12 to 15 on the top, at two or three pins). Routing again without the
# pass limit, or with those nets' wires destroyed, left the same count in
# development runs, and sign-off's routing and layout checks judge the result.
save_stage

# Time the result on a new extraction
set spef [regsub {\.odb(\.tmp)?$} $::env(OUTPUT) .spef]
exec env INPUT=$::env(OUTPUT) SPEF=$spef openroad -exit -no_init -threads 1 $::env(SCRIPTS)/extract.tcl >@ stdout 2>@ stderr
read_corner_parasitics $spef
report_worst_slack -min
report_worst_slack -max
stage_result [format "hold %.3f ns before repair, %.3f ns after, setup %.3f ns, %d nets routed again, %d antenna diodes, %d violations left" \
  $hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [dict size $changed] $diodes $violations]
