# Timing view against the level's own timing at one corner

source $::env(SCRIPTS)/load.tcl
set corner $::env(VIEW_CORNER)
set view $::env(VIEW)
set port_name $::env(VIEW_PORT)
set tolerance 0.001

proc fail_check {text} {
  puts "FAIL view_arcs: $::env(DESIGN_NAME) $::corner: $text"
  exit 1
}

# Tables of one arc from a Liberty file: {table_name {index values}} for the
# pin's arc from clk of the given timing type
proc arc_tables {file pin type} {
  set text [read [set stream [open $file]]]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    fail_check "$file has no pin $pin"
  }
  set depth 0
  for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
    set char [string index $text $end]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        break
      }
    }
  }
  set block [string range $text $start $end]
  set tables {}
  foreach timing [lrange [split [string map [list "timing()" \x01] $block] \x01] 1 end] {
    if {![regexp {related_pin : "clk";} $timing] || ![regexp "timing_type : $type;" $timing]} {
      continue
    }
    foreach {all name index values} [regexp -all -inline \
        {(cell_rise|cell_fall|rise_transition|fall_transition)\([^)]*\) \{\s*(?:index_1\("([^"]*)"\);)?\s*values\("([^"]*)"\);} $timing] {
      dict set tables $name [list [string map {, " "} $index] [string map {, " "} $values]]
    }
  }
  if {[dict size $tables] == 0} {
    fail_check "$file has no $type arc from clk to $pin"
  }
  return $tables
}

# Require a corner scale for the slow and fast corners
set scales {}
if {[info exists ::env(RC_CORNER_SCALE)]} {
  set scales $::env(RC_CORNER_SCALE)
}
foreach required {slow fast} {
  if {![dict exists $scales $required]} {
    fail_check "the level sets no RC_CORNER_SCALE for the $required corner, so its timing there is nominal"
  }
}
if {![file exists $view]} {
  fail_check "no view $view"
}

# Time the level at this corner as its own late stages do, and model it
puts "view_arcs: $::env(DESIGN_NAME) at the $corner corner, scale [expr {[dict exists $scales $corner] ? [dict get $scales $corner] : 1}]"
set ::timing_model_view 1
set ::clock_tree_built 1
read_libraries $corner
read_db $::env(INPUT)
read_constraints
read_corner_parasitics [regsub {\.odb$} $::env(INPUT) .spef]
set reference [file join [file dirname $view] view_arcs_$corner.[pid].lib]
write_timing_model -library_name reference -cell_name $::env(DESIGN_NAME) $reference

# Compare the port's clock-to-output arc of the view with the reference
set expected [arc_tables $reference $port_name rising_edge]
set found [arc_tables $view $port_name rising_edge]
file delete $reference
set worst 0.0
dict for {name table} $expected {
  if {![dict exists $found $name]} {
    fail_check "the view's arc to $port_name has no $name table"
  }
  lassign $table index values
  lassign [dict get $found $name] view_index view_values
  set same_index [expr {[llength $index] == [llength $view_index]}]
  foreach a $index b $view_index {
    if {$same_index && abs($a - $b) > 1e-6} {
      set same_index 0
    }
  }
  if {!$same_index || [llength $values] != [llength $view_values]} {
    fail_check "the view's $name table of $port_name has other indexes"
  }
  foreach value $values view_value $view_values {
    set worst [expr {max($worst, abs($value - $view_value))}]
  }
  puts [format "view_arcs: %s %s, first load %.5f ns in the view, %.5f ns in the level's timing" \
    $port_name $name [lindex $view_values 0] [lindex $values 0]]
}
if {$worst > $tolerance} {
  fail_check [format "the view's arc from clk to %s differs from the level's timing by up to %.4f ns" $port_name $worst]
}
puts [format "PASS view_arcs: %s %s, the view's arc from clk to %s is within %.4f ns of the level's timing" \
  $::env(DESIGN_NAME) $corner $port_name $worst]
