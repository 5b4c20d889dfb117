# Flat timing across the hierarchy

set check_name flat_timing
source [file join [file dirname [info script]] flat_load.tcl]

set clocks [setting CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
  fail_check "CLOCKS must be propagated or ideal, not '$clocks'"
}
set min_slack [setting MIN_SLACK 0.0]
if {![string is double -strict $min_slack]} {
  fail_check "MIN_SLACK must be a number of ns, not '$min_slack'"
}
if {$clocks eq "ideal"} {
  say "ideal clocks, so clock latency and skew are not counted"
}

set summary {}
set failures {}
foreach mode $modes {
  load_flat_design $mode [expr {$clocks eq "propagated"}]

  # Write the worst paths of each group
  set report [file join $report_dir $mode.txt]
  set file [open $report w]
  puts $file "flat timing of $top, mode $mode, corner $corner, parasitics $parasitics, $clocks clocks"
  close $file
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report

  # Judge the worst slack on each side
  set figures {}
  foreach {side name} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e-3} {
      lappend failures "$mode has no constrained $name path"
      lappend figures - -
      continue
    }
    set worst [user_time $worst]
    set total [user_time [sta::total_negative_slack_cmd $side]]
    lappend figures [format %.3f $worst] [format %.3f $total]
    if {$worst < $min_slack} {
      lappend failures [format "%s %s WNS %.3f ns, TNS %.3f ns, below %.3f ns" $mode $name $worst $total $min_slack]
    }
  }
  say "$mode: setup WNS [lindex $figures 0] ns, TNS [lindex $figures 1] ns;\
    hold WNS [lindex $figures 2] ns, TNS [lindex $figures 3] ns; paths in $report"
  lappend summary [list $mode {*}$figures]
}

# Summary
say "corner $corner, parasitics $parasitics, $clocks clocks, limit $min_slack ns"
say [format "%-10s %10s %10s %10s %10s" mode "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach row $summary {
  say [format "%-10s %10s %10s %10s %10s" {*}$row]
}
if {[llength $failures]} {
  foreach failure $failures {
    say $failure
  }
  puts "FAIL flat_timing: [llength $failures] misses at the $corner corner"
  exit 1
}
puts "PASS flat_timing: $top flat at the $corner corner, every mode at or above $min_slack ns"
exit 0
