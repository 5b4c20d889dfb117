# Partition floorplan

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

# Remove the cells that drive nothing. Synthesis keeps the adders' prefix merges
# whole, so that they are not folded back into a ripple chain, and the merges of
# the top bits leave inverters and NAND gates with no load.
remove_unloaded_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

# Find the SRAMs by master: tile banks T0, T1 and weight tables W0, W1, bank 0 first
set tile_banks [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set weight_tables [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $tile_banks] != 2 || [llength $weight_tables] != 2} {
  error "expected two 512x64 tile banks and two 64x64 weight tables, found [llength $tile_banks] and [llength $weight_tables]"
}
set tile_master [[lindex $tile_banks 0] getMaster]
set weight_master [[lindex $weight_tables 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set weight_width [expr {[$weight_master getWidth] / double($dbu)}]
set weight_height [expr {[$weight_master getHeight] / double($dbu)}]

# Size the core from the synthesized cell area at the target utilization
lassign [instance_areas] cell_area macro_area
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height - 1e-6) * $row_height}]
set core_width [expr {$::env(DIE_WIDTH) - 2 * $margin_x}]
set needed_height [expr {($cell_area / $utilization + $macro_area) / $core_width}]
set core_height [expr {ceil($needed_height / $row_height) * $row_height}]

# Hold the outline at a fixed number of rows where one is set, so that small RTL
# changes do not move the top's floorplan, as long as the cells still fit
if {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne ""} {
  set fixed_height [expr {$::env(CORE_ROWS) * $row_height}]
  if {$fixed_height < $core_height} {
    error "core of $::env(CORE_ROWS) rows is [format %.2f $fixed_height] um, less than the [format %.2f $core_height] um that the cells need"
  }
  set core_height $fixed_height
}
set die_width $::env(DIE_WIDTH)
set die_height [expr {$core_height + 2 * $margin_y}]
set halo $::env(MACRO_HALO)
set band [expr {$core_height - $tile_height - $weight_height - 2 * $halo}]
if {$band < 100} {
  error "logic band of [format %.1f $band] um between the SRAM rows is too small"
}

set file [open $::env(REPORTS)/floorplan.txt w]
puts $file [format "standard cells after synthesis   %10.0f um2 (%d instances)" $cell_area [llength [$block getInsts]]]
puts $file [format "SRAMs                            %10.0f um2" $macro_area]
puts $file [format "core width                       %10.2f um (die %.2f less 2 x %.2f)" $core_width $die_width $margin_x]
puts $file [format "core height at %2.0f%%              %10.2f um ((cells / %.2f + SRAMs) / width = %.2f, in rows)" \
  $::env(TARGET_UTILIZATION) $core_height $utilization $needed_height]
puts $file [format "core height held at               %10s rows" [expr {[info exists ::env(CORE_ROWS)] ? $::env(CORE_ROWS) : "no"}]]
puts $file [format "die                              %10.2f x %.2f um" $die_width $die_height]
puts $file [format "logic band between SRAM rows     %10.2f um" $band]
close $file
stage_result [format "die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, SRAMs %.0f um2" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Keep the synthesized area, for the floorplan check
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Tile banks in the north row, pins facing south into the logic band
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
proc on_grid {value} {
  return [expr {floor($value / 0.48 + 1e-6) * 0.48}]
}
set north_y [expr {$core_top - $tile_height}]
place_macro -macro_name [[lindex $tile_banks 0] getName] -orientation R0 -exact \
  -location [list [on_grid $core_left] $north_y]
place_macro -macro_name [[lindex $tile_banks 1] getName] -orientation R0 -exact \
  -location [list [on_grid [expr {$core_right - $tile_width}]] $north_y]

# Weight tables in the south row, mirrored so that their pins face north
place_macro -macro_name [[lindex $weight_tables 0] getName] -orientation MX -exact \
  -location [list [on_grid $core_left] $core_bottom]
place_macro -macro_name [[lindex $weight_tables 1] getName] -orientation MX -exact \
  -location [list [on_grid [expr {$core_right - $weight_width}]] $core_bottom]
foreach inst [concat $tile_banks $weight_tables] {
  $inst setPlacementStatus FIRM
}

# Keep cells out of the halos, and out of the short rows between the SRAMs of a row
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 40

# Pins: channel inputs on the west edge, the rest on the east edge, all beside the logic band
set band_bottom [expr {$core_bottom + $weight_height + $halo}]
set band_top [expr {$north_y - $halo}]
set west_pins {}
set east_pins {}
foreach port [get_ports *] {
  if {[string match in_* [get_name $port]]} {
    lappend west_pins [get_name $port]
  } else {
    lappend east_pins [get_name $port]
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:[format %.2f $band_bottom]-[format %.2f $band_top]
set_io_pin_constraint -pin_names $east_pins -region right:[format %.2f $band_bottom]-[format %.2f $band_top]
place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) -min_distance 1 -corner_avoidance 0

# Routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

report_design_area
save_stage
