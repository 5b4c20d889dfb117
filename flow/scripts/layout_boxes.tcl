# Outlines of a finished level for its picture

read_db $::env(DB)
set block [ord::get_db_block]

# Write the die, macros, cells by unit and the TopMetal1 supply straps
set boxes [open $::env(BOXES) w]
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
puts "layout_boxes: $::env(BOXES)"
