# Partition floorplan and scan check

set database build/azc_part/6_repair.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set config flow/azc_part/config.mk
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    puts [format "FAIL %-22s %s" $name $detail]
    incr failures
  }
}

# Read the flow settings
set settings {}
set file [open $config]
foreach line [split [read $file] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {TARGET_UTILIZATION UTILIZATION_TOLERANCE MACRO_HALO SCAN_CHAINS MAX_ROUTING_LAYER SUPPLY_PIN_LAYER} {
  if {![dict exists $settings $name]} {
    puts "FAIL settings               $name is missing from $config"
    exit 1
  }
}
puts "checking $database against $config"

if {![file exists $database]} {
  puts "FAIL database               $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]

# Utilization of the synthesized cell area, which sized the core
set target [dict get $settings TARGET_UTILIZATION]
set tolerance [dict get $settings UTILIZATION_TOLERANCE]
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property eq "NULL"} {
  result 0 utilization "the database does not record the synthesized cell area"
} else {
  set sized [expr {100.0 * [$property getValue] / $free_area}]
  result [expr {abs($sized - $target) <= $tolerance}] utilization \
    [format "%.1f%% of the core less SRAMs at synthesis, target %s +- %s" $sized $target $tolerance]
}
set placed [expr {100.0 * $cell_area / $free_area}]
result [expr {$placed <= 75.0}] placed_utilization [format "%.1f%% after scan and repair, at most 75%%" $placed]

# SRAMs: tile banks in the north row at R0, weight tables in the south row mirrored
set expected {RM_IHPSG13_1P_512x64_c2_bm_bist {R0 north 2} RM_IHPSG13_1P_64x64_c2_bm_bist {MX south 2}}
dict for {master_name rule} $expected {
  lassign $rule orient row count
  set found [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]
  result [expr {[llength $found] == $count}] count_$row "[llength $found] of $master_name, expected $count"
  foreach inst $found {
    set box [$inst getBBox]
    set in_row [expr {$row eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    result [expr {[$inst getOrient] eq $orient && $in_row}] orientation \
      "[$inst getName] [$inst getOrient] at y [format %.2f [um [$box yMin]]], expected $orient flush with the $row core edge"
  }
}

# Halos: no row and no cell within the halo of a macro
set halo [expr {round([dict get $settings MACRO_HALO] * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set rows 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      incr rows
    }
  }
  set intruders 0
  foreach cell $cells {
    set c [$cell getBBox]
    if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
      incr intruders
    }
  }
  result [expr {$rows == 0 && $intruders == 0}] halo \
    "[$inst getName]: $rows rows and $intruders cells within [dict get $settings MACRO_HALO] um"
}

# Pin sides: in_ on the west edge, every other signal pin on the east edge
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set side [expr {[string match in_* $name] ? "west" : "east"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on_edge [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
      if {!$on_edge} {
        lappend misplaced $name
      }
    }
  }
}
result [expr {$signal_pins > 0 && [llength $misplaced] == 0}] pin_sides \
  "$signal_pins signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# Supply pins: straps across the full height on the supply pin layer, for each net
set supply_layer [dict get $settings SUPPLY_PIN_LAYER]
set straps [dict create VDD 0 VSS 0]
set wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        incr wrong
      } elseif {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
        dict incr straps [[$bterm getNet] getName]
      }
    }
  }
}
result [expr {[dict get $straps VDD] > 0 && [dict get $straps VSS] > 0 && $wrong == 0}] supply_pins \
  "[dict get $straps VDD] VDD and [dict get $straps VSS] VSS straps across the die on $supply_layer, $wrong shapes on other layers"

# Scan: every flop is a scan flop, except the spare flops, which stay out of
# the chains, and the chain setting matches the scan ports
set scan 0
set plain 0
set spare 0
foreach cell $cells {
  set name [[$cell getMaster] getName]
  if {[regexp {^sg13g2_sdf} $name]} {
    incr scan
  } elseif {[regexp {^sg13g2_(dfr|dll|dlh)} $name]} {
    if {[string match spare_* [$cell getName]] && [regexp {^sg13g2_dfr} $name]} {
      incr spare
    } else {
      incr plain
    }
  }
}
result [expr {$scan > 0 && $plain == 0}] scan_flops "$scan scan flops, $spare spare flops, $plain other flops or latches without scan"
set chains [dict get $settings SCAN_CHAINS]
set scan_ins [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {scan_in*}]]
set scan_outs [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {scan_out*}]]
result [expr {$chains == 2 && $scan_ins == $chains && $scan_outs == $chains}] scan_chains \
  "SCAN_CHAINS $chains, $scan_ins scan_in and $scan_outs scan_out ports, planned 2"

# Routing layers: nothing above the partition's top layer
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        incr above
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        incr above
      }
    }
  }
}
set block_top [$block getMaxRoutingLayer]
result [expr {$top_layer eq "TopMetal1" && $block_top == $limit && $above == 0}] routing_layers \
  "MAX_ROUTING_LAYER $top_layer (level $block_top in the database), $above shapes above it"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
