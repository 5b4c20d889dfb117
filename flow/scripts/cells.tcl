# Cell count per unit

source $::env(SCRIPTS)/load.tcl
read_lefs 1
read_verilog $::env(INPUT)

# Link the partition netlist into the top, if it is built, and the partition's SRAMs with it
set partition $::env(PROJECT_DIR)/build/azc_part/1_synth.v
if {$::env(DESIGN_NAME) ne "azc_part" && [file exists $partition]} {
  foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$cell.lef
  }
  read_verilog $partition
}
link_design -hier $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cells, buffers, flops and area of a module and everything below it
proc module_count {module} {
  global dbu
  set count [dict create cells 0 buffers 0 flops 0 macros 0 area 0.0]
  foreach inst [$module getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr count macros
      continue
    }
    dict incr count cells
    if {[string match sg13g2_buf_* $name]} {
      dict incr count buffers
      continue
    }
    if {[regexp {^sg13g2_(s?dfr|sdfb|dl)} $name]} {
      dict incr count flops
    }
    dict set count area [expr {[dict get $count area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  foreach child [$module getChildren] {
    set below [module_count [$child getMaster]]
    foreach key {cells buffers flops macros} {
      dict incr count $key [dict get $below $key]
    }
    dict set count area [expr {[dict get $count area] + [dict get $below area]}]
  }
  return $count
}

proc count_line {name module count} {
  return [format "%-24s %-40s %8d %8d %8d %8d %6d %11.0f" $name [string range $module 0 39] \
    [dict get $count cells] [dict get $count buffers] [expr {[dict get $count cells] - [dict get $count buffers]}] \
    [dict get $count flops] [dict get $count macros] [dict get $count area]]
}

# Count each unit of the level
set top [$block getTopModule]
set lines {}
set modules {}
foreach child [$top getChildren] {
  set name [string map {\\ ""} [$child getName]]
  set module [lindex [split [[$child getMaster] getName] $] 0]
  regsub {_u_part[0-9]+$} $module "" module
  set count [module_count [$child getMaster]]
  lappend lines [count_line $name $module $count]
  dict lappend modules $module $count
}
set own [module_count $top]

# Add up the instances of each module
proc sum_counts {counts} {
  set sum [dict create cells 0 buffers 0 flops 0 macros 0 area 0.0]
  foreach count $counts {
    foreach key {cells buffers flops macros} {
      dict incr sum $key [dict get $count $key]
    }
    dict set sum area [expr {[dict get $sum area] + [dict get $count area]}]
  }
  return $sum
}
set module_lines {}
dict for {module counts} $modules {
  lappend module_lines [count_line "[llength $counts] x" $module [sum_counts $counts]]
}
set partitions [expr {[dict exists $modules azc_part] ? [dict get $modules azc_part] : {}}]

set file [open $::env(OUTPUT) w]
puts $file "# $::env(DESIGN_NAME): cells per unit after synthesis ([file tail $::env(INPUT)])"
puts $file "# buffers are those that ABC adds and the floorplan removes; area is without them, in um2"
puts $file [format "%-24s %-40s %8s %8s %8s %8s %6s %11s" unit module cells buffers logic flops macros area]
foreach line [lsort $lines] {
  puts $file $line
}
puts $file ""
puts $file "# by module"
foreach line [lsort -index 2 $module_lines] {
  puts $file $line
}
puts $file ""
if {[llength $partitions]} {
  set partition_sum [sum_counts $partitions]
  set level [dict create]
  foreach key {cells buffers flops macros area} {
    dict set level $key [expr {[dict get $own $key] - [dict get $partition_sum $key]}]
  }
  puts $file [count_line "top level" "without partitions" $level]
}
puts $file [count_line total $::env(DESIGN_NAME) $own]
close $file
puts [read [open $::env(OUTPUT)]]
stage_result "[dict get $own cells] cells, [expr {[dict get $own cells] - [dict get $own buffers]}] without buffers, [format %.0f [dict get $own area]] um2"
