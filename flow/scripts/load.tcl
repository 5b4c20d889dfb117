# Common stage setup

proc read_libraries {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_lefs {{kit_only 0}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {!$kit_only || [string match $::env(PDK_ROOT)/* $lef]} {
      read_lef $lef
    }
  }
}

proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_stage {{corners {slow fast}}} {
  read_libraries $corners
  read_db $::env(INPUT)
  read_constraints
  set_dont_use_cells
}

# Keep the resizer off the cells that the platform bars, the clock gates among them
proc set_dont_use_cells {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Read a level's extraction. Where the level sets RC_CORNER_SCALE (corner and
# factor pairs), each corner reads a copy with its capacitance scaled, which is
# how the kit's slow and fast extraction corners differ from the nominal one.
proc read_corner_parasitics {spef} {
  if {![info exists ::env(RC_CORNER_SCALE)] || $::env(RC_CORNER_SCALE) eq ""} {
    read_spef $spef
    return
  }
  foreach {corner scale} $::env(RC_CORNER_SCALE) {
    set scaled [regsub {\.spef$} $spef _$corner.spef]
    set input [open $spef]
    set output [open $scaled w]
    set header 1
    while {[gets $input line] >= 0} {
      if {$header && [string match {\*C_UNIT *} $line]} {
        lassign $line keyword value unit
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set header 0
      }
      puts $output $line
    }
    close $input
    close $output
    if {$header} {
      error "read_corner_parasitics: no C_UNIT line in $spef"
    }
    read_spef -corner $corner $scaled
  }
}

proc save_stage {} {
  write_db $::env(OUTPUT)
}

# Print a result line, which make shows after the stage
proc stage_result {text} {
  puts "report: $::env(DESIGN_NAME) $text"
}

proc core_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

# Area of placed instances by kind, in um2
proc instance_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Give each tie cell few loads, as the platform's floorplan does. The new ties sit
# beside loads that are not placed yet, so leave them to the placer.
proc repair_ties {} {
  foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus NONE
    }
  }
}

# Instances of a master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}
