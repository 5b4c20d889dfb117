# Final netlists of a level

read_db $::env(INPUT)
set block [ord::get_db_block]

# Find the physical-only masters: fill, decap, tap, end cap and antenna diode
# classes, and any cell without a signal pin. The diodes have a signal pin but
# no function, so the plain netlist leaves them out too.
set physical {}
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
foreach name [lsort [dict keys $counts]] {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals || [regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
    lappend physical $name
    puts "netlists: [$master getType] $name, [dict get $counts $name] instances left out of the plain netlist"
  }
}

# Write both
write_verilog -include_pwr_gnd $::env(PHYSICAL)
puts "netlists: [$block getName] with every cell and the supply pins in $::env(PHYSICAL)"
write_verilog -remove_cells $physical $::env(PLAIN)
puts "netlists: [$block getName] without physical-only cells in $::env(PLAIN)"
