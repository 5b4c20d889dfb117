# Antenna repair with a margin on the routed level

# Cumulative area ratio of each macro pin's own metal, by layer, from the
# ANTENNAMAXAREACAR statements of the macros' LEFs (oxide model 1), as a
# dictionary of master, pin and routing level
proc macro_pin_ratios {} {
  set tech [ord::get_db_tech]
  set ratios {}
  foreach path $::env(ADDITIONAL_LEFS) {
    set macro ""
    set pin ""
    set model OXIDE1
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
        ANTENNAMAXAREACAR {
          if {$pin ne "" && $model eq "OXIDE1"} {
            set level [[$tech findLayer [lindex $words 3]] getRoutingLevel]
            dict set ratios $macro $pin $level [lindex $words 1]
          }
        }
      }
    }
    close $input
  }
  return $ratios
}

# Cumulative ratio of a macro pin's own metal at and below a routing level
proc macro_pin_ratio {master pin level} {
  if {![dict exists $::macro_ratios $master $pin]} {
    return 0.0
  }
  set ratio 0.0
  set below 0
  dict for {stated value} [dict get $::macro_ratios $master $pin] {
    if {$stated <= $level && $stated > $below} {
      set below $stated
      set ratio $value
    }
  }
  return $ratio
}

# Read the router's antenna check of every net. Each gate pin gets its worst
# ratio over the layers as a share of the limit, with the ratio, the limit and
# the layer, in ::pin_ratios. The router leaves out a macro's own metal on its
# pins, so a macro pin's cumulative ratio on a metal layer gets the ratio that
# the macro's LEF states for it: the 512x64's A_ADDR[7] holds 62.7 on Metal2,
# and a net that the router read at 146.6 was at 209.6 in the strict deck.
# Returns the number of violations that the check counts against the limit
# itself.
proc read_antenna_ratios {label} {
  if {![info exists ::macro_ratios]} {
    set ::macro_ratios [macro_pin_ratios]
  }
  set tech [ord::get_db_tech]
  set file $::env(REPORTS)/antenna_$label.rpt
  set violations [check_antennas -verbose -report_file $file]
  set ::pin_ratios {}
  set net ""
  set pin ""
  set master ""
  set value ""
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
      set value ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
      set value ""
    } elseif {[regexp {^\s+Layer: (\S+)} $line -> layer]} {
      set value ""
    } elseif {[regexp {area ratio:\s+([-0-9.]+)$} $line -> value]} {
    } elseif {[regexp {Required ratio:\s+([-0-9.]+) \((.*)\)} $line -> limit kind]} {
      if {$net eq "" || $pin eq "" || $value eq ""} {
        error "antenna: unexpected line in $file: $line"
      }
      set level [[$tech findLayer $layer] getRoutingLevel]
      if {$kind eq "Cumulative area" && $level > 0} {
        set value [expr {$value + [macro_pin_ratio $master [lindex [split $pin /] end] $level]}]
      }
      if {$limit > 0} {
        set entry [list [expr {$value / $limit}] $value $limit $layer $net]
        if {![dict exists $::pin_ratios $pin] || [lindex $entry 0] > [lindex [dict get $::pin_ratios $pin] 0]} {
          dict set ::pin_ratios $pin $entry
        }
      }
    }
  }
  close $input
  if {[dict size $::pin_ratios] == 0} {
    error "antenna: the check of $label reported no gate pin"
  }
  return $violations
}

# Gate pins above the limit less the margin, in percent
proc pins_over_margin {margin} {
  set pins {}
  dict for {pin entry} $::pin_ratios {
    if {[lindex $entry 0] > 1.0 - $margin / 100.0} {
      lappend pins $pin
    }
  }
  return [lsort $pins]
}

# Print the highest ratios that the router reads
proc report_highest_ratios {label count} {
  set sorted [lsort -real -decreasing -index 1 [lmap {pin entry} $::pin_ratios {list $pin [lindex $entry 0]}]]
  foreach item [lrange $sorted 0 [expr {$count - 1}]] {
    set pin [lindex $item 0]
    lassign [dict get $::pin_ratios $pin] share value limit layer net
    puts [format "antenna %s: %s on %s, %.2f of %.0f on %s (%.1f%%)" $label $pin $net $value $limit $layer \
      [expr {100.0 * $share}]]
  }
}

# Put a diode beside each gate pin that the router reads above the limit less
# ANTENNA_MARGIN percent, legalize the diodes with every other cell held, and
# route their nets again, for up to three rounds. The margin covers the cells'
# Metal1 pin area, which the router leaves out: it read two of the deck's
# ratios about 2% low. Returns the number of diodes added.
proc repair_antenna_margin {route_args} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set margin $::env(ANTENNA_MARGIN)
  set added 0
  for {set round 0} {1} {incr round} {
    set violations [read_antenna_ratios route_$round]
    set pins [pins_over_margin $margin]
    puts "antenna: round $round, $violations violations, [llength $pins] gate pins above [expr {100 - $margin}]% of the limit"
    report_highest_ratios round_$round 5
    if {![llength $pins] || $round == 3} {
      break
    }

    # Add the diodes beside their gates
    global_route -start_incremental
    set nets {}
    foreach pin_name $pins {
      set split [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
      set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
      set net [$iterm getNet]
      set pin_box [$iterm getBBox]
      set diode [odb::dbInst_create $block $master antenna_diode_$added]
      $diode setLocation [$pin_box xMin] [$pin_box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      dict set nets [$net getName] $net
      incr added
    }

    # Legalize the diodes alone
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_diode_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement
    global_connect

    # Route the repaired nets again
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS)/antenna_drc.rpt -verbose 1 {*}$route_args
  }
  if {[llength $pins]} {
    error "antenna: [llength $pins] gate pins still above [expr {100 - $margin}]% of the limit after three rounds"
  }
  return $added
}
