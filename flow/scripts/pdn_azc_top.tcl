# Top power grid

source $::env(SCRIPTS)/load.tcl
load_stage

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set column_x [expr {round([[odb::dbDoubleProperty_find $block column_x] getValue] * $dbu)}]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Supplies
# The partitions' VDD pins are on the switched supply VDD_SW. Every other cell and
# the table SRAM are on VDD, and VSS is shared.
add_global_connection -net VDD_SW -inst_pattern {^u_part[0-9]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_part[0-9]$} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {^(?!u_part[0-9]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^(?!u_part[0-9]$).*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Find the partitions, u_part0 first, and their supply pin straps
set partitions [instances_of $::env(PARTITION)]
set stack_bottom [[[lindex $partitions 0] getBBox] yMin]
set stack_top [[[lindex $partitions end] getBBox] yMax]

# Return the x extents of a partition's supply pin straps on a net; the partitions are placed R0
proc supply_straps {inst net_name} {
  set straps {}
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend straps [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
        }
      }
    }
  }
  return [lsort -unique $straps]
}

# Add a strap of the top's own to a supply net
proc add_strap {net_name layer_name x0 y0 x1 y1} {
  set net [[ord::get_db_block] findNet $net_name]
  set swires [$net getSWires]
  set swire [expr {[llength $swires] ? [lindex $swires 0] : [odb::dbSWire_create $net ROUTED]}]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer_name] $x0 $y0 $x1 $y1 STRIPE
}

# Tap straps on TopMetal2 along the north and south edges. VSS runs the whole
# width on one track, and the other track carries VDD_SW across the stack and VDD
# across the column. The stack's grid spreads current well, but the column's only
# vertical path is its TopMetal1 straps, so two of the three VSS taps of an edge
# are in the column. Taps are kept on a 10 nm grid.
# Set the inner strap 1 um further in than its taps, because the kit requires
# 5 um beside a line over 5 um wide that runs more than 50 um (TM2.bR). The taps
# keep their places, and each overhangs its strap by 1 um on the outer side.
set tap_width [um 8.0]
set south_outer [list [um 4.0] [expr {[um 4.0] + $tap_width}]]
set south_inner [list [um 16.0] [expr {[um 16.0] + $tap_width}]]
set north_outer [list [expr {[$die yMax] - [um 4.0] - $tap_width}] [expr {[$die yMax] - [um 4.0]}]]
set north_inner [list [expr {[$die yMax] - [um 16.0] - $tap_width}] [expr {[$die yMax] - [um 16.0]}]]
set inner_shift [um 1.0]
set south_inner_strap [lmap y $south_inner {expr {$y + $inner_shift}}]
set north_inner_strap [lmap y $north_inner {expr {$y - $inner_shift}}]
set stack_left [expr {[$die xMin] + [um 20.0]}]
set column_left [expr {$column_x + [um 20.0]}]
set column_right [expr {[$die xMax] - [um 20.0]}]
set stack_middle [expr {($stack_left + $column_x) / 2}]
set column_span [expr {$column_right - $column_left}]
set vss_taps [list $stack_middle [expr {$column_left + $column_span / 4}] [expr {$column_left + 3 * $column_span / 4}]]
set taps {}
proc add_taps {net y0 y1 xs} {
  foreach x $xs {
    lappend ::taps [list $net [expr {10 * round($x / 10.0)}] [expr {10 * round(($y0 + $y1) / 20.0)}]]
  }
}
foreach {net strap span x0 x1} [list VSS $south_outer $south_outer $stack_left $column_right \
  VDD_SW $south_inner_strap $south_inner $stack_left $column_x VDD $south_inner_strap $south_inner $column_left $column_right \
  VSS $north_inner_strap $north_inner $stack_left $column_right \
  VDD_SW $north_outer $north_outer $stack_left $column_x VDD $north_outer $north_outer $column_left $column_right] {
  add_strap $net TopMetal2 $x0 [lindex $strap 0] $x1 [lindex $strap 1]
  lassign $span y0 y1
  if {$net eq "VSS"} {
    add_taps $net $y0 $y1 $vss_taps
  } else {
    add_taps $net $y0 $y1 [lmap fraction {0.1667 0.5 0.8333} {expr {$x0 + $fraction * ($x1 - $x0)}}]
  }
}
set south_vss $south_outer
set south_switched $south_inner_strap
set north_vss $north_inner_strap
set north_switched $north_outer

# Carry each partition supply strap on TopMetal1 across the channels above it, and
# from the ends of the stack to the tap straps of its net
foreach net {VDD_SW VSS} {
  set south_y [lindex [expr {$net eq "VSS" ? $south_vss : $south_switched}] 0]
  set north_y [lindex [expr {$net eq "VSS" ? $north_vss : $north_switched}] 1]
  foreach part $partitions upper [concat [lrange $partitions 1 end] {{}}] {
    set box [$part getBBox]
    foreach strap [supply_straps $part $net] {
      lassign $strap x0 x1
      if {$upper ne ""} {
        add_strap $net TopMetal1 $x0 [$box yMax] $x1 [[$upper getBBox] yMin]
      } else {
        add_strap $net TopMetal1 $x0 [$box yMax] $x1 $north_y
      }
      if {$part eq [lindex $partitions 0]} {
        add_strap $net TopMetal1 $x0 $south_y $x1 [$box yMin]
      }
    }
  }
}

# Keep the always-on TopMetal1 straps off the stack and its channels
set stack_blockage [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
  $stack_left [expr {$stack_bottom - [um 5.0]}] $column_x [expr {$stack_top + [um 5.0]}]]

# Always-on grid: cell rows, horizontal Metal5, vertical TopMetal1 and horizontal TopMetal2
# straps. The rails reach Metal5 through narrow Metal4 straps under the TopMetal1 straps.
# The TopMetal1 straps are 10 um wide, since they alone carry the column's current
# from the edges to its middle (13 mV of drop on VDD with 5 um straps).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.0 -spacing 7.0 -pitch 75.6 -offset 6.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 2.0 -pitch 50.4 -offset 10.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 3.0 -pitch 75.6 -offset 4.0 -nets {VDD VSS} \
  -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 60.0 -offset 30.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Table SRAM, whose supply pins run upright on Metal4
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 5.5 -pitch 15.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Switched grid over the stack: TopMetal2 straps onto the partitions' TopMetal1 supply pins
define_pdn_grid -name array -macro -cells $::env(PARTITION) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid array -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 37.8 -offset 5.0 -nets {VDD_SW VSS}
add_pdn_connect -grid array -layers {TopMetal1 TopMetal2}

# Vias between the straps added above
define_pdn_grid -name bridges -existing
add_pdn_connect -grid bridges -layers {TopMetal1 TopMetal2}

pdngen
odb::dbObstruction_destroy $stack_blockage

# Make the taps supply pins and record them for the drop analysis
set half [um 4.0]
set file [open $::env(OUT)/power_taps.txt w]
puts $file "# net layer x_um y_um: three TopMetal2 taps a rail on the north and three on the south edge"
foreach tap $taps {
  lassign $tap net x y
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net eq "VSS" ? "GROUND" : "POWER"}]
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer TopMetal2] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $bpin setPlacementStatus FIRM
  puts $file [format "%-7s TopMetal2 %9.2f %9.2f" $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $file

# Keep signal wires off the table SRAM below TopMetal1, except along its pin row.
# Its obstructions leave gaps on Metal2 to Metal4 between the supply pins, where
# the router left shorts, and wires that dropped to Metal5 between the grid's
# straps left spacing errors on TopMetal1. Made after pdngen so that the grid
# still reaches the pins. The pins are on the north edge when the SRAM is
# mirrored (MX), and on the south edge otherwise.
set table [lindex [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
set table_box [$table getBBox]
if {[$table getOrient] eq "MX"} {
  set keep_out [list [$table_box xMin] [$table_box yMin] [$table_box xMax] [expr {[$table_box yMax] - [um 1.0]}]]
} else {
  set keep_out [list [$table_box xMin] [expr {[$table_box yMin] + [um 1.0]}] [$table_box xMax] [$table_box yMax]]
}
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keep_out
}

foreach net {VDD VSS VDD_SW} {
  check_power_grid -net $net
}
stage_result "grid on VDD, VDD_SW and VSS, [llength $taps] taps"
save_stage
