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

# Read a level's extraction for every corner defined. Where the level sets
# RC_CORNER_SCALE (corner and factor pairs), a corner in it reads a copy with its
# capacitance scaled, which is how the kit's slow and fast extraction corners
# differ from the nominal one. The copy's name holds the process id, since the
# views of several corners are written side by side.
proc read_corner_parasitics {spef} {
  set scales {}
  if {[info exists ::env(RC_CORNER_SCALE)]} {
    set scales $::env(RC_CORNER_SCALE)
  }
  foreach name [sta::scenes] {
    if {![dict exists $scales $name]} {
      read_spef -corner $name $spef
      continue
    }
    set scaled [regsub {\.spef$} $spef _$name.[pid].spef]
    set input [open $spef]
    set output [open $scaled w]
    set header 1
    while {[gets $input line] >= 0} {
      if {$header && [string match {\*C_UNIT *} $line]} {
        lassign $line keyword value unit
        set line "*C_UNIT [expr {$value * [dict get $scales $name]}] $unit"
        set header 0
      }
      puts $output $line
    }
    close $input
    close $output
    if {$header} {
      error "read_corner_parasitics: no C_UNIT line in $spef"
    }
    read_spef -corner $name $scaled
    file delete $scaled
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

# Return the repair buffers in series chains of at least the given length, where each
# buffer drives exactly one pin, the next repair buffer
proc buffer_chains {length} {
  set next {}
  set has_previous {}
  foreach inst [get_cells -hierarchical *rebuffer*] {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] \
      -filter "direction == input"]
    if {[llength $loads] == 1} {
      set load [get_cells -of_objects [lindex $loads 0]]
      if {[string match *rebuffer* [get_full_name $load]]} {
        dict set next [get_full_name $inst] [get_full_name $load]
        dict set has_previous [get_full_name $load] 1
      }
    }
  }
  set chained {}
  dict for {first -} $next {
    if {[dict exists $has_previous $first]} {
      continue
    }
    set chain [list $first]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $length} {
      lappend chained {*}$chain
    }
  }
  return $chained
}

# Remove the repair buffers in chains of four or more and return their count.
# repair_timing can string dozens of buffers along a path that it then fails to
# close, which costs more than it gains: one chain of twenty buffers put 2.2 ns
# on a multiplier path of the top. The names are always listed, since
# remove_buffers without them strips every buffer in the design.
proc remove_buffer_chains {} {
  set chains [buffer_chains 4]
  puts "repair: [llength $chains] chained repair buffers removed"
  if {[llength $chains]} {
    remove_buffers {*}$chains
  }
  return [llength $chains]
}

# Remove the combinational cells and tie cells whose outputs reach no pin and no
# port, until none is left, and return their count. Stitching leaves tie cells
# whose scan inputs it took, and kept hierarchies leave the unused outputs of
# prefix-merge cells. Flops, latches, clock gates and the tree builder's dummy
# loads (clkload*, which balance the tree) stay.
proc remove_unloaded_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set masters {}
  while 1 {
    set found {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [string match clkload* [$inst getName]]
          || [regexp {^sg13g2_(s?df|dl|s?lgcp|sighold)} [$master getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set outputs 0
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          incr loaded
          continue
        }
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            incr loaded
            break
          }
        }
      }
      if {$outputs && !$loaded} {
        lappend found $inst
      }
    }
    if {![llength $found]} {
      break
    }
    foreach inst $found {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [$iterm getNet]
        }
      }
      dict incr masters [[$inst getMaster] getName]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
  }
  puts "cleanup: $removed unloaded cells removed: $masters"
  return $removed
}
