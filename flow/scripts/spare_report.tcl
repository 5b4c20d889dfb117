# Spare cell report

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]
set failures 0

proc say {text} {
  puts $::report $text
  puts "spares: $text"
}

proc fail {text} {
  puts $::report "FAIL $text"
  puts "FAIL $text"
  incr ::failures
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Read the leakage of each cell from the typical Liberty
set liberty ""
if {[info exists ::env(TYP_LIB_FILES)]} {
  set liberty [lindex $::env(TYP_LIB_FILES) 0]
} elseif {[info exists ::env(FLOW_HOME)]} {
  set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
}
set leakage {}
set leakage_unit ""
if {[catch {open $liberty} file]} {
  fail "leakage: cannot read the typical Liberty '$liberty' (set TYP_LIB_FILES or FLOW_HOME)"
} else {
  set cell ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*leakage_power_unit\s*:\s*"?([^";]+)"?} $line -> leakage_unit]} {
      continue
    }
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {$cell ne "" && [regexp {^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set leakage $cell $value
    }
  }
  close $file
}
set nanowatts [dict get {"" 0 1pW 0.001 1nW 1 1uW 1000 1mW 1000000} \
  [expr {$leakage_unit in {1pW 1nW 1uW 1mW} ? $leakage_unit : ""}]]
if {$nanowatts == 0} {
  fail "leakage: unknown leakage_power_unit '$leakage_unit' in $liberty"
}

# Leakage of one cell in nW
proc leakage_of {master_name} {
  if {![dict exists $::leakage $master_name]} {
    fail "leakage: no cell_leakage_power for $master_name in the typical Liberty"
    return 0.0
  }
  return [expr {[dict get $::leakage $master_name] * $::nanowatts}]
}

# Sort the instances: spares by group, fill, and the level's own cells
set groups {}
set spares {}
set fill {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict incr fill [$master getName]
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> group kind]} {
    dict lappend groups $group $inst
    lappend spares $inst
  } else {
    lappend cells $inst
  }
}
set standard_count [expr {[llength $cells] + [llength $spares]}]

say "database [file normalize $::env(DB)], block [$block getName]"
say [format "standard cells %d, %.0f um2, spares and their ties included" $standard_count $cell_area]
if {[dict size $fill]} {
  say "left out as fill and tap cells (CORE SPACER and WELLTAP): [join [lmap {name count} $fill {string cat "$name $count"}] {, }]"
} else {
  say "left out as fill and tap cells (CORE SPACER and WELLTAP): none in this database"
}
if {![llength $spares]} {
  fail "groups: no spare_* instance in the database"
}

# Kinds expected in every group
set kinds {}
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
  set kinds $::env(SPARE_CELLS)
  say "kinds from SPARE_CELLS: $kinds"
} else {
  foreach inst $spares {
    set name [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $name] && $name ni $kinds} {
      lappend kinds $name
    }
  }
  say "kinds taken from the database, SPARE_CELLS not set: $kinds"
}

# Count, area and leakage by kind
set by_master {}
foreach inst $spares {
  dict lappend by_master [[$inst getMaster] getName] $inst
}
say ""
say [format "%-18s %6s %10s %12s" master count "area um2" "leakage nW"]
set spare_count 0
set spare_area 0.0
set spare_leakage 0.0
set tie_count 0
set tie_area 0.0
set tie_leakage 0.0
foreach name [lsort [dict keys $by_master]] {
  set insts [dict get $by_master $name]
  set master [[lindex $insts 0] getMaster]
  set count [llength $insts]
  set area [expr {$count * [area_um2 $master]}]
  set power [expr {$count * [leakage_of $name]}]
  say [format "%-18s %6d %10.1f %12.2f" $name $count $area $power]
  if {[string match sg13g2_tie* $name]} {
    incr tie_count $count
    set tie_area [expr {$tie_area + $area}]
    set tie_leakage [expr {$tie_leakage + $power}]
  } else {
    incr spare_count $count
    set spare_area [expr {$spare_area + $area}]
    set spare_leakage [expr {$spare_leakage + $power}]
  }
}
say [format "%-18s %6d %10.1f %12.2f" "spares" $spare_count $spare_area $spare_leakage]
say [format "%-18s %6d %10.1f %12.2f" "ties" $tie_count $tie_area $tie_leakage]
say "leakage is the Liberty's cell_leakage_power at the typical corner (1.20 V, 25 C), averaged over input states"
if {$standard_count} {
  say [format "share of the standard cells: spares %.2f%% by count, %.2f%% by area; with their ties %.2f%%, %.2f%%" \
    [expr {100.0 * $spare_count / $standard_count}] [expr {100.0 * $spare_area / $cell_area}] \
    [expr {100.0 * ($spare_count + $tie_count) / $standard_count}] [expr {100.0 * ($spare_area + $tie_area) / $cell_area}]]
}

# Check every group: kinds, tied inputs, open outputs, scan, supply and dont_touch
set complete {}
set group_boxes {}
set tie_fanout 0
set supply_nets {}
set unconnected_supply 0
set protected 0
set unprotected 0
foreach group [lsort -integer [dict keys $groups]] {
  set insts [dict get $groups $group]
  set masters {}
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $insts {
    set master [$inst getMaster]
    set name [$master getName]
    lappend masters $name
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      fail "placement: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]

    set flop [regexp {^sg13g2_s?df} $name]
    if {$flop && ([$master findMTerm SCE] ne "NULL" || [$master findMTerm SCD] ne "NULL")} {
      fail "scan: [$inst getName] is a scan flop ($name)"
    }
    if {!$flop} {
      if {[$inst isDoNotTouch]} {
        incr protected
      } else {
        incr unprotected
        fail "dont_touch: [$inst getName] is not dont_touch"
      }
    }

    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm getSigType] in {POWER GROUND}} {
        if {$net eq "NULL"} {
          incr unconnected_supply
          fail "supply: $pin is not connected"
        } else {
          dict incr supply_nets [$net getName]
        }
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
        }
        if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
          fail "tie: $pin is not driven by a tie cell"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          if {$other ne $iterm} {
            incr loads
          }
        }
        if {[string match sg13g2_tie* $name]} {
          set tie_fanout [expr {max($tie_fanout, $loads)}]
          if {$loads > 8} {
            fail "tie: [$inst getName] drives $loads pins, over the Liberty limit of 8"
          }
        } elseif {$loads} {
          fail "output: $pin drives $loads loads"
        }
      }
    }
  }
  set missing [lmap kind $kinds {expr {$kind in $masters ? [continue] : $kind}}]
  set center [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set ties [llength [lsearch -all -glob $masters sg13g2_tie*]]
  if {[llength $missing]} {
    fail "group $group at [format {%.1f %.1f} [um [lindex $center 0]] [um [lindex $center 1]]] lacks [join $missing {, }]"
  } else {
    lappend complete [list $group {*}$center]
  }
  dict set group_boxes $group [list $x0 $y0 $x1 $y1 $ties [llength $missing]]
}
say ""
say "groups found [dict size $groups], complete [llength $complete], largest tie fanout $tie_fanout"
say "supply pins of spares and ties: [join [lmap {net count} $supply_nets {string cat "$net $count"}] {, }], $unconnected_supply unconnected"
say "dont_touch gates and ties: $protected, without it $unprotected; flops are left without it"

# Group table
say ""
say [format "%-6s %10s %10s %10s %6s %s" group "x um" "y um" "size um" ties "kinds"]
foreach group [lsort -integer [dict keys $group_boxes]] {
  lassign [dict get $group_boxes $group] x0 y0 x1 y1 ties missing
  say [format "%-6s %10.1f %10.1f %4.0fx%-5.0f %6d %s" $group [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]] \
    [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] $ties [expr {$missing ? "$missing missing" : "all"}]]
}

# Distance from every other cell to the nearest complete group, along the
# wires (Manhattan), over the level, by unit, and for the cells that stand in
# placement blockages, where no group goes
set worst_distance -1
set worst_cell ""
set units {}
set unit_counts {}
set unplaced 0
set blocked_count 0
set blocked_distance -1
set blocked_cell ""
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
if {[llength $complete]} {
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 1e18
    foreach point $complete {
      set distance [expr {abs($x - [lindex $point 1]) + abs($y - [lindex $point 2])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    set name [string map {\\ ""} [$inst getName]]
    if {$nearest > $worst_distance} {
      set worst_distance $nearest
      set worst_cell $name
    }
    set inside 0
    foreach box $blockages {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set inside 1
        break
      }
    }
    if {$inside} {
      incr blocked_count
      if {$nearest > $blocked_distance} {
        set blocked_distance $nearest
        set blocked_cell $name
      }
      continue
    }
    set unit "(top level)"
    if {[string first / $name] > 0} {
      set unit [regsub {[\[.].*$} [lindex [split $name /] 0] ""]
    }
    dict incr unit_counts $unit
    if {![dict exists $units $unit] || $nearest > [lindex [dict get $units $unit] 0]} {
      dict set units $unit [list $nearest $name]
    }
  }
  if {$unplaced} {
    fail "distance: $unplaced standard cells are not placed, so their distance cannot be measured"
  }
}
if {$worst_distance >= 0} {
  say ""
  say "cells outside the placement blockages, by unit"
  say [format "%-16s %8s %14s  %s" unit cells "farthest um" "cell"]
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] distance name
    say [format "%-16s %8d %14.1f  %s" $unit [dict get $unit_counts $unit] [um $distance] $name]
  }
  if {$blocked_count} {
    say [format "%-16s %8d %14.1f  %s" "(in blockages)" $blocked_count [um $blocked_distance] $blocked_cell]
  }
  say [format "largest distance to a complete group %.1f um, from %s" [um $worst_distance] $worst_cell]

  # Hold the cells outside the blockages to SPARE_DISTANCE where it is set
  if {[info exists ::env(SPARE_DISTANCE)] && $::env(SPARE_DISTANCE) ne ""} {
    dict for {unit entry} $units {
      lassign $entry distance name
      if {[um $distance] > $::env(SPARE_DISTANCE)} {
        fail [format "distance: %s of %s is %.1f um from a complete group, over %s um" $name $unit [um $distance] \
          $::env(SPARE_DISTANCE)]
      }
    }
  }
} elseif {![llength $complete]} {
  fail "distance: no complete group"
}

# Boxes for the picture: each group, grown to a square of at least 1% of the die width
set boxes [open $::env(BOXES) w]
set side [expr {[[$block getDieArea] dx] / 100}]
dict for {group box} $group_boxes {
  lassign $box x0 y0 x1 y1
  set half [expr {max($side, $x1 - $x0, $y1 - $y0) / 2}]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  puts $boxes "spare [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
}
close $boxes

if {$failures} {
  say "$failures failures"
  close $report
  puts "spare_report: FAIL, $failures failures, see $::env(REPORT)"
  exit 1
}
say "all checks passed"
close $report
puts "spare_report: pass, see $::env(REPORT)"
