# Top floorplan

source $::env(SCRIPTS)/load.tcl
read_lefs
read_libraries
read_verilog $::env(INPUT)
link_design $::env(DESIGN_NAME)
read_constraints
set_dont_use_cells

# Give each tie cell few loads, then remove the buffers that ABC adds
repair_ties
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48
proc on_rows {value} {
  return [expr {ceil($value / 3.78 - 1e-6) * 3.78}]
}
proc on_sites {value} {
  return [expr {floor($value / 0.48 + 1e-6) * 0.48}]
}

# Find the partitions and the table SRAM by master, u_part0 first
set partitions [instances_of $::env(PARTITION)]
set tables [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $partitions] != 4 || [llength $tables] != 1} {
  error "expected four partitions and one table SRAM, found [llength $partitions] and [llength $tables]"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set table_master [[lindex $tables 0] getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]

# Size the die from the partition outline: the stack of four on the west with its
# channels and margins, and the top column on the east. Heights are whole rows, so
# that the top rows and the partition pins stay on the track grid.
set west [on_sites $::env(WEST_MARGIN)]
set south [on_rows $::env(SOUTH_MARGIN)]
set north [on_rows $::env(NORTH_MARGIN)]
set channel [on_rows $::env(PARTITION_CHANNEL)]
set column_x [expr {$west + $part_width}]
set die_height [expr {$south + 4 * $part_height + 3 * $channel + $north}]

# Widen the column if the top's own cells need more than the planned width at the target utilization
lassign [instance_areas] cell_area macro_area
set top_cell_area [expr {$cell_area}]
set table_area [expr {$table_width * $table_height}]
set needed_width [expr {($top_cell_area / ($::env(COLUMN_UTILIZATION) / 100.0) + $table_area) / $die_height}]
set column_width [on_sites [expr {max($::env(COLUMN_WIDTH), ceil($needed_width))}]]
set die_width [expr {$column_x + $column_width}]

# Keep the released outline where the level sets one, even if the cells have
# grown a little past the planned utilization
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  set column_width [on_sites [expr {$::env(DIE_WIDTH) - $column_x}]]
  set die_width [expr {$column_x + $column_width}]
}

set file [open $::env(REPORTS)/floorplan.txt w]
puts $file [format "partition outline                %10.2f x %.2f um" $part_width $part_height]
puts $file [format "top cells after synthesis        %10.0f um2" $top_cell_area]
puts $file [format "column width at %2.0f%%             %10.2f um needed, %.2f um planned" \
  $::env(COLUMN_UTILIZATION) $needed_width $::env(COLUMN_WIDTH)]
puts $file [format "west margin                      %10.2f um" $west]
puts $file [format "top column                       %10.2f um (x from %.2f)" $column_width $column_x]
puts $file [format "south margin                     %10.2f um" $south]
puts $file [format "channels                         %10.2f um" $channel]
puts $file [format "north margin                     %10.2f um" $north]
puts $file [format "die width                        %10.2f um (west margin + partition + column)" $die_width]
puts $file [format "die height                       %10.2f um (south + 4 partitions + 3 channels + north)" $die_height]
close $file

# Leave a band along the north and south edges for the supply tap straps
set tap_band [on_rows $::env(TAP_BAND)]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $tap_band $die_width [expr {$die_height - $tap_band}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Stack the partitions on the west, u_part0 at the south
set part_y {}
foreach part $partitions {
  set y [expr {$south + [llength $part_y] * ($part_height + $channel)}]
  lappend part_y $y
  place_macro -macro_name [$part getName] -orientation R0 -exact -location [list $west $y]
  $part setPlacementStatus FIRM
}

# Table SRAM in the southeast corner of the column, flush with the core's south and
# east edges and mirrored (MX) so that its pins, which are all on one long edge,
# face north into the column. No logic lies beyond it on either side, so no wire
# has to cross it. Placed at mid-height with logic on both sides, it drew wires
# over its supply pins and onto TopMetal1 among the supply straps, where the
# router left shorts and spacing errors.
set table_y $tap_band
set table_x [on_sites [expr {$die_width - $table_width}]]
place_macro -macro_name [[lindex $tables 0] getName] -orientation MX -exact -location [list $table_x $table_y]
[lindex $tables 0] setPlacementStatus FIRM
odb::dbDoubleProperty_create $block column_x $column_x

# Keep cells out of the halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 20

# Keep the south margin below the stack for the clock trunk. The blockage is soft, so
# that the global placer leaves it free and buffers can still go there.
set trunk [odb::dbBlockage_create $block [expr {round($west * $dbu)}] [expr {round($tap_band * $dbu)}] \
  [expr {round($column_x * $dbu)}] [expr {round($south * $dbu)}]]
$trunk setSoft

# Keep the global placer out of the west margin and the channels too, which
# have rows but lie far from the column. Left open, they drew some 1,600
# solver cells away from the column and cost 7 ns of setup slack. The output
# stage gets no fence, since the global placer takes these blockages off every
# fence's free area (a fence of 240,000 um2 was left with a negative area), and
# the out_ pins hold it at mid-height anyway.
set stack_blockages [list [list 0 $tap_band $west [expr {$die_height - $tap_band}]]]
foreach y [lrange $part_y 1 end] {
  lappend stack_blockages [list $west [expr {$y - $channel}] $column_x $y]
}
foreach box $stack_blockages {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# Place the cells on the partitions' west pins (the in_valid clamps and the
# in_ready clamps) in the west margin beside their pins, and fix them there,
# since the global placer no longer enters the margin.
set west_cells 0
foreach part $partitions {
  set part_box [$part getBBox]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getBBox] xMin] > [$part_box xMin] + $dbu} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
      }
      set x [on_sites [expr {($west - $::env(MACRO_HALO)) / 2 - [[$inst getMaster] getWidth] / double($dbu) / 2}]]
      set y [on_rows [expr {[[$iterm getBBox] yMin] / double($dbu)}]]
      set row_orient ""
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == round($y * $dbu) && [$row_box xMin] <= round($x * $dbu) && [$row_box xMax] > round($x * $dbu)} {
          set row_orient [$row getOrient]
        }
      }
      if {$row_orient eq ""} {
        error "no row at $x $y for [$inst getName]"
      }
      $inst setOrient $row_orient
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      incr west_cells
    }
  }
}

# Channel pins on the west edge beside their partitions
set pin_names {}
foreach port [get_ports *] {
  lappend pin_names [get_name $port]
}
foreach part $partitions y $part_y {
  set channel_index [string index [lindex [split [$part getName] _] end] end]
  set channel_pins [lsearch -all -inline -glob $pin_names in${channel_index}_*]
  set_io_pin_constraint -pin_names $channel_pins \
    -region left:[format %.2f [expr {$y + 100}]]-[format %.2f [expr {$y + $part_height - 100}]]
}

# Output stream on the east edge at mid-height
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [lsearch -all -inline -glob $pin_names out_*] \
  -region right:[format %.2f [expr {$middle - 150}]]-[format %.2f [expr {$middle + 150}]]

# APB, power control and the pclk domain's clock and reset on the south edge below the
# column, west of the table SRAM
set south_column_pins [concat [lsearch -all -inline -glob $pin_names apb_*] \
  [lsearch -all -inline -glob $pin_names pwr_*] pclk presetn]
set_io_pin_constraint -pin_names $south_column_pins \
  -region bottom:[format %.2f [expr {$column_x + 20}]]-[format %.2f [expr {$table_x - $::env(MACRO_HALO) - 20}]]

# Test ports and rst_n on the south edge below the stack's east half
set south_stack_pins [concat [lsearch -all -inline -glob $pin_names scan_*] test_mode rst_n]
set_io_pin_constraint -pin_names $south_stack_pins \
  -region bottom:[format %.2f [expr {$west + $part_width / 2}]]-[format %.2f [expr {$column_x - 20}]]

# Clock at the southwest corner, on a Metal2 track. The location is the pin's
# centre, so it stands half its length above the die edge.
place_pin -pin_name clk -layer $::env(PIN_LAYER_VER) -location [list [on_sites [expr {$west / 2}]] 0.5] -pin_size {0.3 1.0}

place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) -min_distance 1 -corner_avoidance 0

# Routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

stage_result [format "die %.2f x %.2f um, partitions at x %.2f, y %s, table SRAM at %.2f %.2f, %d cells fixed in the west margin" \
  $die_width $die_height $west [join [lmap y $part_y {format %.2f $y}] " "] $table_x $table_y $west_cells]
report_design_area
save_stage
