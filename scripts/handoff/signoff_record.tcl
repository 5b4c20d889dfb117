# Sign-off record of a level

package require json

lassign $argv action report
if {$action ni {inputs summary} || $report eq ""} {
  puts stderr "usage: tclsh signoff_record.tcl inputs|summary REPORT_JSON"
  exit 2
}
set file [open $report]
set record [json::json2dict [read $file]]
close $file

# List the files that the run hashed
if {$action eq "inputs"} {
  dict for {path digest} [dict get $record inputs] {
    puts "$path $digest"
  }
  exit 0
}

# Summarize the verdict, timing, IR, DRC and LVS
puts "level   [dict get $record name]"
puts "verdict [dict get $record verdict]"
set not_run [dict get $record not_run]
puts "not run [expr {[llength $not_run] ? [join $not_run {, }] : {none}}]"
foreach check {slack ir drc lvs antenna routing} {
  if {![dict exists $record checks $check]} {
    puts stderr "signoff_record: $report has no $check check"
    exit 1
  }
  set result [dict get $record checks $check]
  puts ""
  puts "$check: [dict get $result status]"
  foreach note [dict get $result notes] {
    puts "  note: $note"
  }
  foreach item [dict get $result items] {
    set name [dict get $item name]
    if {$check eq "slack" && ![regexp {^(setup|hold)/} $name]} {
      continue
    }
    puts [format "  %-4s %-34s %s" [dict get $item status] $name [dict get $item text]]
  }
}
