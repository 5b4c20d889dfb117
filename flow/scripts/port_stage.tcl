# Output port stage beside its pins

# Place the flops of a unit at the core's east edge, level with the pins that
# match a pattern, on every other slot of a block of COLUMNS flop widths, and
# hold them there through global placement. Left to the global placer, the
# output port stage went up to 1,000 um from the out_ pins, towards the buffer's
# entries. Gathered into a box after global placement, it was spread again by
# legalization and left the router 95 violations beside the pins. The free
# slots of the block leave room for the stage's gates, which the placer then
# puts between the flops.
proc place_beside_pins {cell_pattern pin_pattern columns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Pins and flops of the stage, the flops in bit order so that each bit's
  # flops sit side by side
  set pin_low ""
  set pin_high ""
  foreach bterm [$block getBTerms] {
    if {![string match $pin_pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    if {$pin_low eq "" || [$box yMin] < $pin_low} {
      set pin_low [$box yMin]
    }
    if {$pin_high eq "" || [$box yMax] > $pin_high} {
      set pin_high [$box yMax]
    }
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $cell_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      set bit -1
      regexp {\[([0-9]+)\\?\]} [$inst getName] -> bit
      lappend flops [list $bit [$inst getName] $inst]
    }
  }
  if {$pin_low eq "" || ![llength $flops]} {
    error "port_stage: no pin matches $pin_pattern or no flop matches $cell_pattern"
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -index 1 $flops]] {lindex $entry 2}]

  # Rows of the block, centred on the pins
  set width [tcl::mathfunc::max {*}[lmap inst $flops {[$inst getMaster] getWidth}]]
  set row_count [expr {(2 * [llength $flops] + $columns - 1) / $columns + 4}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] == [$core xMax] && [$box xMax] - [$box xMin] >= $columns * $width} {
      lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [[$row getSite] getWidth]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set middle [expr {($pin_low + $pin_high) / 2}]
  set first 0
  foreach row $rows {
    if {[lindex $row 0] >= $middle} {
      break
    }
    incr first
  }
  set first [expr {max(0, $first - $row_count / 2)}]
  set rows [lrange $rows $first [expr {$first + $row_count - 1}]]

  # Cells placed already, such as spare groups, which a slot must not overlap
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box xMax] > [$core xMax] - $columns * $width - $width} {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Fill every other free slot, the slots of neighbouring rows offset by one
  set placed 0
  foreach row $rows {
    lassign $row y orient x0 site
    for {set column 0} {$column < $columns && $placed < [llength $flops]} {incr column} {
      if {($column + [lsearch -exact $rows $row]) % 2} {
        continue
      }
      set x [expr {[$core xMax] - ($column + 1) * $width}]
      set x [expr {$x0 + ($x - $x0) / $site * $site}]
      set height [[[lindex $flops $placed] getMaster] getHeight]
      set free 1
      foreach box $taken {
        lassign $box a b c d
        if {$a < $x + $width && $c > $x && $b < $y + $height && $d > $y} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set inst [lindex $flops $placed]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr placed
    }
  }
  if {$placed < [llength $flops]} {
    error "port_stage: only $placed of [llength $flops] flops placed beside the pins"
  }
  set top [expr {[lindex $rows end 0] + [[[lindex $flops 0] getMaster] getHeight]}]
  puts [format "port_stage: %d flops of %s held in %d rows of %d slots at the east edge, y %.1f to %.1f, beside pins %s at y %.1f to %.1f" \
    $placed $cell_pattern [llength $rows] $columns [expr {[lindex $rows 0 0] / double($dbu)}] \
    [expr {$top / double($dbu)}] $pin_pattern \
    [expr {$pin_low / double($dbu)}] [expr {$pin_high / double($dbu)}]]
  return $flops
}
