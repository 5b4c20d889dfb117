# Partition utilization

set project_root [file normalize [file join [file dirname [info script]] .. ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc fail_check {text} {
  puts "FAIL utilization: $text"
  exit 1
}

set database [setting DB [file join $project_root build azc_part final.odb]]
set target [setting TARGET 52]
set tolerance [setting TOLERANCE 1]
set growth [setting GROWTH 20]
foreach value [list $target $tolerance $growth] {
  if {![string is double -strict $value]} {
    fail_check "TARGET, TOLERANCE and GROWTH must be percentages, not '$value'"
  }
}
if {![file readable $database]} {
  fail_check "$database is missing"
}
puts "utilization: reading $database"
if {[catch {read_db $database} message]} {
  fail_check "$database did not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_check "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
proc area {width height} {
  return [expr {double($width) * $height / $::dbu / $::dbu}]
}

# Sort the instances into standard cells, macros and cells that are left out
set core [$block getCoreArea]
set core_area [area [$core dx] [$core dy]]
set cell_area 0.0
set cells 0
set macro_area 0.0
set macros 0
set left_out_area 0.0
set left_out 0
set scan_flops 0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [area [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
      ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT} || [regexp {fill|decap|tap} $name]} {
    incr left_out
    set left_out_area [expr {$left_out_area + $size}]
  } elseif {[$master isCore]} {
    incr cells
    set cell_area [expr {$cell_area + $size}]

    # Count what each scan flop adds over its plain twin
    if {[regexp {^sg13g2_sdf(\w+)$} $name -> suffix]} {
      set twin [[ord::get_db] findMaster sg13g2_df$suffix]
      if {$twin eq "NULL"} {
        fail_check "$name has no plain twin sg13g2_df$suffix in the libraries"
      }
      incr scan_flops
      set scan_area [expr {$scan_area + $size - [area [$twin getWidth] [$twin getHeight]]}]
    }
  } else {
    fail_check "[$inst getName] is a $name of type [$master getType], neither a standard cell nor a macro"
  }
}
if {$cells == 0 || $core_area <= $macro_area} {
  fail_check "no standard cells or no free core area in $database"
}
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]

# Limits: the floorplan was sized at the target from synthesis, and scan, the
# clock tree and timing repair add cells after that
set scan_points [expr {100.0 * $scan_area / $free_area}]
set growth_points [expr {$target * $growth / 100.0}]
set low [expr {$target - $tolerance}]
set high [expr {$target + $scan_points + $growth_points}]

puts [format "utilization: core %.0f um2, %d macros %.0f um2, free %.0f um2" $core_area $macros $macro_area $free_area]
puts [format "utilization: %d standard cells %.0f um2; %d fill, decap and tap cells %.0f um2 left out" \
  $cells $cell_area $left_out $left_out_area]
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property ne "NULL"} {
  set synthesized [$property getValue]
  puts [format "utilization: %.1f%% at synthesis, %.0f um2, so the cells have grown by %.1f%% since" \
    [expr {100.0 * $synthesized / $free_area}] $synthesized [expr {100.0 * ($cell_area / $synthesized - 1)}]]
}
puts [format "utilization: limits %.1f%% to %.1f%%, from the target %s%% less %s points of tolerance, to the target plus\
  %.1f points for %d scan flops over their plain twins and %s%% of the target (%.1f points) for the clock tree and\
  timing repair" $low $high $target $tolerance $scan_points $scan_flops $growth $growth_points]

if {$utilization < $low || $utilization > $high} {
  puts [format "FAIL utilization: %.1f%% of the free core area, outside %.1f%% to %.1f%%" $utilization $low $high]
  exit 1
}
puts [format "PASS utilization: %.1f%% of the free core area, within %.1f%% to %.1f%%" $utilization $low $high]
exit 0
