# Placement reports

source $::env(SCRIPTS)/load.tcl
load_stage
estimate_parasitics -placement

proc to_file {name script} {
  sta::redirect_file_begin $::env(REPORTS)/$name
  uplevel 1 $script
  sta::redirect_file_end
}

# Worst paths, setup at the slow corner and hold at the fast corner
to_file setup_paths.txt {
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
to_file hold_paths.txt {
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
to_file setup_endpoints.txt {
  report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -format end -digits 3
}
to_file checks.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  check_setup -verbose
}
to_file cells.txt {
  report_cell_usage -verbose
}

# Worst slack of one corner, from the slack report
proc worst_slack {corner side} {
  sta::redirect_string_begin
  report_checks -path_delay $side -scenes $corner -format slack_only -digits 3
  set text [sta::redirect_string_end]
  set worst ""
  foreach {- value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text] {
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# Summary
lassign [instance_areas] cells macros
set utilization [expr {100.0 * $cells / ([core_area_um2] - $macros)}]
set summary [open $::env(OUTPUT) w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup WNS %8.3f ns  hold WNS %8.3f ns" $corner \
    [worst_slack $corner max] [worst_slack $corner min]]
}
puts $summary [format "all   setup TNS %8.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "cell area %.0f um2, SRAMs %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $macros [core_area_um2] $utilization]
close $summary

# Outlines for the picture: die, macros, cells and the TopMetal1 supply straps
set block [ord::get_db_block]
set boxes [open $::env(REPORTS)/placement.boxes w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string first / $name] > 0} {
    set kind cell:[string map {\\ ""} [lindex [split $name /] 0]]
  } else {
    set kind cell:
  }
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        puts $boxes "supply [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $boxes
stage_result [string map {\n "; "} [string trim [read [open $::env(OUTPUT)]]]]
