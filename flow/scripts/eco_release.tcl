# ECO on a routed release

set ::clock_tree_built 1
source $::env(SCRIPTS)/load.tcl
load_stage
set block [ord::get_db_block]
set report_file $::env(REPORTS)/eco.txt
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

# Read the router's antenna check of every net. Each net and each gate pin get
# their worst ratio over the layers, as a share of the limit, with the ratio,
# the limit and the layer. The pins' figures go to ::pin_ratios.
proc antenna_ratios {label} {
  set file $::env(REPORTS)/antenna_$label.rpt
  set violations [check_antennas -verbose -report_file $file]
  set ratios {}
  set ::pin_ratios {}
  set net ""
  set pin ""
  set value ""
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
      set value ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      set value ""
    } elseif {[regexp {^\s+Layer: (\S+)} $line -> layer]} {
      set value ""
    } elseif {[regexp {area ratio:\s+([-0-9.]+)$} $line -> value]} {
    } elseif {[regexp {Required ratio:\s+([-0-9.]+) } $line -> limit]} {
      if {$net eq "" || $pin eq "" || $value eq ""} {
        error "eco: unexpected line in $file: $line"
      }
      if {$limit > 0} {
        set entry [list [expr {$value / $limit}] $value $limit $layer]
        if {![dict exists $ratios $net] || [lindex $entry 0] > [lindex [dict get $ratios $net] 0]} {
          dict set ratios $net $entry
        }
        if {![dict exists $::pin_ratios $net $pin] || [lindex $entry 0] > [lindex [dict get $::pin_ratios $net $pin] 0]} {
          dict set ::pin_ratios $net $pin $entry
        }
      }
    }
  }
  close $input
  file delete $file
  if {[dict size $ratios] == 0} {
    error "eco: the antenna check of $label reported no net"
  }
  note "antenna check $label: $violations violations, [dict size $ratios] nets read"
  return $ratios
}

# Gate pins over the limit less the margin
proc pins_over_margin {margin} {
  set pins {}
  dict for {net net_pins} $::pin_ratios {
    dict for {pin entry} $net_pins {
      if {[lindex $entry 0] > 1.0 - $margin / 100.0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc highest_ratios {ratios count} {
  set sorted [lsort -real -decreasing -index 1 [lmap {net entry} $ratios {list $net [lindex $entry 0]}]]
  return [lmap item [lrange $sorted 0 [expr {$count - 1}]] {lindex $item 0}]
}

proc ratio_text {ratios net} {
  if {![dict exists $ratios $net]} {
    return "-"
  }
  lassign [dict get $ratios $net] share value limit layer
  return [format "%.2f of %.0f on %s" $value $limit $layer]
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
  note "antenna areas: $::env(ECO_PIN_ANTENNA)"
}
set ratios_before [antenna_ratios before]

# Free the rows of fill, and apply the patch
set fill_before 0
foreach inst [$block getInsts] {
  incr fill_before [is_fill $inst]
}
remove_fillers
global_route -start_incremental
set patch_cells {}
if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
  source $::env(ECO_PATCH)
  set patch_cells [dict keys $added]
  note "patch: $::env(ECO_PATCH), [dict size $added] cells added, [dict size $touched] nets touched"
}

# Put a diode beside a gate pin, on the pin's net
proc add_diode {pin_name} {
  set split [string last / $pin_name]
  set inst [find_inst [string range $pin_name 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no connected pin $pin_name"
  }
  set name eco_diode_[dict size $::diodes]
  set pin_box [$iterm getBBox]
  set diode [new_cell $name sg13g2_antennanp [list [$pin_box xMin] [$pin_box yMin]]]
  connect $diode A [[$iterm getNet] getName]
  dict set ::diodes $name $pin_name
}
set diodes {}

# Protect the gate pins over the limit less the margin. The margin covers the
# Metal1 pin area that the router leaves out.
set margin $::env(ECO_ANTENNA_MARGIN)
set repair_pins [pins_over_margin $margin]
foreach pin_name $repair_pins {
  add_diode $pin_name
}
note "antenna repair: ratio margin $margin %, diodes at [llength $repair_pins] gate pins"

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
set violations 0
if {[dict size $touched]} {
  detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
}

# Repair again the nets that the new routes leave over the margin
set ratios_after [antenna_ratios after]
for {set round 1} {$round < 3 && [llength [pins_over_margin $margin]]} {incr round} {
  set pins [pins_over_margin $margin]
  global_route -start_incremental
  foreach pin_name $pins {
    add_diode $pin_name
  }
  note "antenna repair round [expr {$round + 1}]: diodes at [llength $pins] gate pins"
  dict for {net net_pins} $::pin_ratios {
    dict for {pin entry} $net_pins {
      if {$pin in $pins} {
        note [format "  %s on %s at %.2f of %.0f on %s" $pin $net {*}[lrange $entry 1 end]]
      }
    }
  }
  place_added
  foreach pin_name $pins {
    set net [[[find_inst [file dirname $pin_name]] findITerm [file tail $pin_name]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set ratios_after [antenna_ratios after]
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
set new_cells {}
set new_diodes {}
set diode_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} {
    incr fill_after
    continue
  }
  if {![dict exists $start_insts $name]} {
    set line [format "%s %s at %.2f %.2f" $name [[$inst getMaster] getName] \
      {*}[lmap coordinate [$inst getLocation] {expr {$coordinate / 1000.0}}]]
    if {$name in $patch_cells} {
      lappend new_cells $line
    } else {
      set net_name [[[$inst findITerm A] getNet] getName]
      lappend new_diodes "$line for [dict get $diodes $name] on $net_name"
      lappend diode_nets $net_name
    }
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
set diode_nets [lsort -unique $diode_nets]
set outside [lmap name $rerouted {if {[dict exists $touched $name] || $name in $diode_nets} continue; set name}]

note "cells added by the patch: [llength $new_cells]"
foreach line [lsort $new_cells] {
  note "  $line"
}
note "diodes added: [llength $new_diodes]"
foreach line [lsort $new_diodes] {
  note "  $line"
}
note "cells removed: [llength $removed] [lsort $removed]"
note "cells resized: [llength $resized] [lsort $resized]"
note "instances moved: [llength $moved] [lsort $moved]"
note "fill cells: $fill_before before, $fill_after after"
note "nets routed again: [llength $rerouted], of which [llength $outside] outside the patch and the repair [lsort $outside]"
note "detailed route: $violations violations left"

# Compare the router's antenna ratios
set listed [lsort -unique [concat [highest_ratios $ratios_before 10] [highest_ratios $ratios_after 10] $diode_nets]]
note "antenna ratios by the router, before and after, of the ten highest nets and the repaired ones:"
foreach net [lsort $listed] {
  note [format "  %-40s %-28s %s" $net [ratio_text $ratios_before $net] [ratio_text $ratios_after $net]]
}
set over {}
dict for {net entry} $ratios_after {
  if {[lindex $entry 0] > 1.0 - $margin / 100.0} {
    lappend over $net
  }
}
note "nets over the limit less the margin after the repair: [llength $over] [lsort $over]"

# Time the result on a new extraction
set spef [regsub {\.odb(\.tmp)?$} $::env(OUTPUT) .spef]
exec env INPUT=$::env(OUTPUT) SPEF=$spef openroad -exit -no_init -threads 1 $::env(SCRIPTS)/extract.tcl >@ stdout 2>@ stderr
read_corner_parasitics $spef
timing_line "after"
if {[llength [get_nets -quiet eco_*]]} {
  report_checks -path_delay max -through [get_nets eco_*] -digits 3 -format full_clock_expanded
  report_checks -path_delay min -through [get_nets eco_*] -digits 3 -format full_clock_expanded
}

# Time the paths through the repaired nets on the start and on the result
proc net_slacks {database spef nets} {
  set slacks {}
  set output [exec env INPUT=$database SPEF=$spef NETS=$nets openroad -exit -no_init -threads 1 \
    $::env(SCRIPTS)/eco_timing.tcl 2>@ stderr]
  foreach line [split $output \n] {
    if {[regexp {^slack: (\S+) (\S+) (\S+)$} $line -> net setup hold]} {
      dict set slacks $net [list $setup $hold]
    }
  }
  if {[dict size $slacks] != [llength $nets]} {
    error "eco: eco_timing.tcl gave [dict size $slacks] of [llength $nets] nets"
  }
  return $slacks
}
if {[llength $diode_nets]} {
  set timed_nets [lmap net $diode_nets {string map {\\ ""} $net}]
  set slacks_before [net_slacks $::env(ECO_BASE) $::env(OUT)/base.spef $timed_nets]
  set slacks_after [net_slacks $::env(OUTPUT) $spef $timed_nets]
  note "worst slack through the repaired nets, setup and hold in ns, before and after:"
  foreach net $timed_nets {
    lassign [dict get $slacks_before $net] setup_before hold_before
    lassign [dict get $slacks_after $net] setup_after hold_after
    note [format "  %-40s setup %7s %7s   hold %7s %7s" $net $setup_before $setup_after $hold_before $hold_after]
  }
}
close $report

set failed [expr {[llength $moved] + [llength $removed] + [llength $resized] + $violations + [llength $over]}]
stage_result [format "ECO, %d cells and %d diodes added, %d moved, %d nets routed again, %d violations, setup %.3f ns, hold %.3f ns" \
  [llength $new_cells] [llength $new_diodes] [llength $moved] [llength $rerouted] $violations \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$failed} {
  error "eco: the ECO moved, removed or resized start instances, left routing violations or left nets over the antenna margin"
}
