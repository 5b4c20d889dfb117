# Pin moved into the core, for the pin order fault run

read_db $::env(INPUT)
set block [ord::get_db_block]

# Take the named pin, or the first signal pin by name
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}
set name [lindex [lsort -dictionary $signals] 0]
if {[info exists ::env(PIN)]} {
  set name $::env(PIN)
}
set bterm [$block findBTerm $name]
if {$bterm eq "NULL"} {
  error "move_pin: no pin $name in [$block getName]"
}

# Replace its shape by one of the same layer and size at the middle of the core
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy $bpin
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2 - $width / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2 - $height / 2}]
set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
$moved setPlacementStatus PLACED
puts "move_pin: $name moved to [expr {$x / 1000.0}] [expr {$y / 1000.0}] um on [$layer getName]"

write_db $::env(OUTPUT)
