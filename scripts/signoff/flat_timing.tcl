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

# Port groups of the top: name, direction and port patterns. Every port of the
# top must fall in exactly one group.
set port_groups {
  channel_inputs  input  {in0_valid in0_data* in1_valid in1_data* in2_valid in2_data* in3_valid in3_data*}
  channel_ready   output {in0_ready in1_ready in2_ready in3_ready}
  out_ready       input  {out_ready}
  out_stream      output {out_valid out_data*}
  apb             both   {apb_*}
  power_control   both   {pwr_iso_req pwr_iso_ack}
  test            both   {scan_en test_mode scan_in* scan_out*}
  resets          input  {rst_n presetn}
}
set min_port_slack [setting MIN_PORT_SLACK $min_slack]
if {![string is double -strict $min_port_slack]} {
  fail_check "MIN_PORT_SLACK must be a number of ns, not '$min_port_slack'"
}

# Worst setup slack in ns of the paths from or to a set of ports, or empty when
# none of them is constrained
proc port_slack {direction ports} {
  set worst ""
  set sides {}
  if {$direction in {input both}} {
    lappend sides -from
  }
  if {$direction in {output both}} {
    lappend sides -to
  }
  foreach side $sides {
    set selected [get_ports -quiet $ports -filter "direction == [expr {$side eq "-from" ? "input" : "output"}]"]
    if {![llength $selected]} {
      continue
    }
    foreach path [find_timing_paths $side $selected -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack ne "" && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

set summary {}
set port_summary {}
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

  # Judge the worst setup slack from and to each port group
  set grouped {}
  foreach {group direction patterns} $port_groups {
    set ports [get_ports -quiet $patterns]
    foreach port $ports {
      lappend grouped [get_full_name $port]
    }
    set worst [port_slack $direction $ports]
    if {$worst eq ""} {
      lappend port_summary [list $mode $group [llength $ports] -]
      continue
    }
    lappend port_summary [list $mode $group [llength $ports] [format %.3f $worst]]
    if {$worst < $min_port_slack} {
      lappend failures [format "%s ports %s setup WNS %.3f ns, below %.3f ns" $mode $group $worst $min_port_slack]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $grouped && $name ni {clk pclk}} {
      lappend failures "$mode port $name is in no port group"
    }
  }
}

# Summary
say "corner $corner, parasitics $parasitics, $clocks clocks, limit $min_slack ns"
say [format "%-10s %10s %10s %10s %10s" mode "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach row $summary {
  say [format "%-10s %10s %10s %10s %10s" {*}$row]
}
say "worst setup slack from or to each port group, limit $min_port_slack ns"
say [format "%-10s %-16s %6s %10s" mode group ports "setup WNS"]
foreach row $port_summary {
  say [format "%-10s %-16s %6s %10s" {*}$row]
}
if {[llength $failures]} {
  foreach failure $failures {
    say $failure
  }
  puts "FAIL flat_timing: [llength $failures] misses at the $corner corner"
  exit 1
}
puts "PASS flat_timing: $top flat at the $corner corner, every mode at or above $min_slack ns, every port group at or above $min_port_slack ns"
exit 0
