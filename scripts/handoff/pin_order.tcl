# Pin order of a level

set input $::env(INPUT)
set output $::env(OUTPUT)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL pin_order: $text"
  incr failures
}

if {![file exists $input]} {
  puts "FAIL pin_order: $input is missing"
  exit 1
}
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "pin_order: [$block getName] from $input, die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

# Collect every pin shape with its edges. A signal pin must touch the die edge. A
# supply pin that touches none, such as a tap pad set back from the boundary,
# belongs to the nearest edge within EDGE_BAND. A shape that touches two edges,
# such as a supply strap across the die, is listed on both, since a neighbour can
# reach it from either side.
set band_um 30.0
if {[info exists ::env(EDGE_BAND)]} {
  set band_um $::env(EDGE_BAND)
}
set band [expr {round($band_um * $dbu)}]
set rows {}
set pin_count 0
foreach bterm [$block getBTerms] {
  incr pin_count
  set name [$bterm getName]
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  set direction [string tolower [$bterm getIoType]]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      incr shapes
      set distance [dict create \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
      set edges [dict keys [dict filter $distance value 0]]
      if {![llength $edges] && $kind eq "supply"} {
        set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
        if {[dict get $distance $edge] <= $band} {
          set edges [list $edge]
        }
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set layer [[$box getTechLayer] getName]
      if {![llength $edges]} {
        fail [format "%s (%s) on %s at %.3f %.3f um lies on no edge" $name $kind $layer $x $y]
        continue
      }
      foreach edge $edges {
        lappend rows [list $name $direction $kind $edge $layer $x $y \
          [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
      }
    }
  }
  if {!$shapes} {
    fail "$name ($kind) has no placed shape"
  }
}
if {!$pin_count} {
  fail "[$block getName] has no pins"
}

# Number the shapes along each edge, signal and supply pins apart: west to east
# on the south and north edges, south to north on the west and east edges
set ordered {}
set summary {}
foreach edge {west south east north} {
  set axis [expr {$edge in {south north} ? 5 : 6}]
  set counts {}
  foreach kind {signal supply} {
    set on_edge [lsearch -all -inline -index 3 -exact [lsearch -all -inline -index 2 -exact $rows $kind] $edge]
    set on_edge [lsort -real -index $axis [lsort -index 4 [lsort -dictionary -index 0 $on_edge]]]
    set order 0
    foreach row $on_edge {
      lappend ordered [linsert $row 4 [incr order]]
    }
    lappend counts "$order $kind"
  }
  lappend summary "$edge [join $counts { and }]"
}
puts "pin_order: $pin_count pins, [llength $ordered] shapes on edges: [join $summary {, }]"

if {$failures} {
  puts "FAIL pin_order: $failures faults in [$block getName], no table written"
  exit 1
}

# Write the table
set file [open $output.tmp w]
puts $file "pin,direction,kind,edge,order,layer,x_um,y_um,width_um,height_um"
foreach row $ordered {
  lassign $row name direction kind edge order layer x y width height
  puts $file [format "%s,%s,%s,%s,%d,%s,%.3f,%.3f,%.3f,%.3f" $name $direction $kind $edge $order $layer $x $y $width $height]
}
close $file
file rename -force $output.tmp $output
puts "PASS pin_order: [$block getName], [llength $ordered] lines in $output"
