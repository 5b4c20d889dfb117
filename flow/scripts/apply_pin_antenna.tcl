# Partition pin antenna areas

# Read each pin's gate area (default oxide model) and diffusion area from a
# LEF, as a dictionary of macro, pin, gate and diff. Where a pin states an
# area on several layers, the largest is kept.
proc lef_antenna_areas {path} {
  set areas {}
  set macro ""
  set pin ""
  set input [open $path]
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
        set pin ""
      }
      PIN {
        set pin [lindex $words 1]
        set model OXIDE1
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
      ANTENNAMODEL {
        set model [lindex $words 1]
      }
      ANTENNAGATEAREA -
      ANTENNADIFFAREA {
        if {$pin eq "" || ([lindex $words 0] eq "ANTENNAGATEAREA" && $model ne "OXIDE1")} {
          continue
        }
        set kind [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
        set area [lindex $words 1]
        if {![dict exists $areas $macro $pin $kind] || $area > [dict get $areas $macro $pin $kind]} {
          dict set areas $macro $pin $kind $area
        }
      }
    }
  }
  close $input
  return $areas
}

# Dump one library's masters as LEF and read their antenna areas back
proc library_antenna_areas {lib} {
  close [file tempfile dump .lef]
  odb::write_macro_lef $lib $dump
  set areas [lef_antenna_areas $dump]
  file delete $dump
  return $areas
}

# Compare two pins' areas within 1e-6 um2
proc same_areas {first second} {
  if {[lsort [dict keys $first]] ne [lsort [dict keys $second]]} {
    return 0
  }
  dict for {kind area} $first {
    if {abs($area - [dict get $second $kind]) > 1e-6} {
      return 0
    }
  }
  return 1
}

# Set the antenna areas of a partition's antenna LEF on the partition master
# of the open database. Areas that the master already holds must be equal to
# the LEF's, so that a stage can be run again on its own output.
proc apply_pin_antenna {lef} {
  set areas [lef_antenna_areas $lef]
  if {[dict size $areas] != 1} {
    error "apply_pin_antenna: $lef holds [dict size $areas] macros with antenna areas, expected one"
  }
  set name [lindex [dict keys $areas] 0]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "apply_pin_antenna: the database has no master $name"
  }

  # Check that the LEF covers every signal pin of the master
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $areas $name [$mterm getName]]} {
      error "apply_pin_antenna: pin [$mterm getName] of $name has no antenna area in $lef"
    }
  }

  # Set the areas that the master does not hold yet
  set held [library_antenna_areas [$master getLib]]
  set added 0
  dict for {pin pin_areas} [dict get $areas $name] {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "apply_pin_antenna: $name has no pin $pin"
    }
    if {[dict exists $held $name $pin]} {
      if {![same_areas [dict get $held $name $pin] $pin_areas]} {
        error "apply_pin_antenna: pin $pin of $name already holds [dict get $held $name $pin], the LEF gives $pin_areas"
      }
      continue
    }
    if {[dict exists $pin_areas gate]} {
      [$mterm createDefaultAntennaModel] addGateAreaEntry [dict get $pin_areas gate]
    }
    if {[dict exists $pin_areas diff]} {
      $mterm addDiffAreaEntry [dict get $pin_areas diff]
    }
    incr added
  }

  # Read the master back and compare
  set held [library_antenna_areas [$master getLib]]
  dict for {pin pin_areas} [dict get $areas $name] {
    if {![dict exists $held $name $pin] || ![same_areas [dict get $held $name $pin] $pin_areas]} {
      error "apply_pin_antenna: pin $pin of $name reads back other areas than $pin_areas"
    }
  }
  puts "apply_pin_antenna: $added of [dict size [dict get $areas $name]] pins of $name set from $lef"
  return $added
}
