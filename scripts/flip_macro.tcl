# Flipped tile bank for the floorplan check

read_db build/azc_part/6_repair.odb
set block [ord::get_db_block]

# Mirror the first tile bank in place, so that its pins face north away from the logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "flipped [$inst getName] to MX at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    break
  }
}
write_db build/check_fault/flipped.odb
