# Abstract with pin antenna areas

source $::env(SCRIPTS)/load.tcl
source $::env(SCRIPTS)/apply_pin_antenna.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set design [$block getName]

# Read the cells' antenna areas as the database holds them
set cells {}
foreach lib [[ord::get_db] getLibs] {
  set cells [dict merge $cells [library_antenna_areas $lib]]
}

# Add up the gate and diffusion areas on each signal pin's net
set areas {}
set missing {}
foreach bterm [$block getBTerms] {
  set pin [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend missing "$pin has no net"
    continue
  }

  # A port that reaches no cell states a gate area of zero, so that every
  # signal pin of the abstract carries an antenna area
  if {[llength [$net getITerms]] == 0} {
    dict set areas $pin gate 0
    puts "pin_antenna: $pin reaches no cell"
    continue
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set cell [[$mterm getMaster] getName]
    set cell_pin [$mterm getName]
    if {![dict exists $cells $cell $cell_pin]} {
      lappend missing "$pin reaches [[$iterm getInst] getName]/$cell_pin, and $cell gives that pin no antenna area"
      continue
    }
    set cell_areas [dict get $cells $cell $cell_pin]
    if {[$mterm getIoType] eq "INPUT" && [dict exists $cell_areas gate]} {
      set gate [expr {$gate + [dict get $cell_areas gate]}]
    }
    if {[dict exists $cell_areas diff]} {
      set diff [expr {$diff + [dict get $cell_areas diff]}]
    }
  }
  if {$gate == 0 && $diff == 0} {
    lappend missing "$pin has neither a gate nor a diffusion on net [$net getName]"
    continue
  }
  foreach kind {gate diff} {
    if {[set $kind] > 0} {
      dict set areas $pin $kind [regsub {\.?0+$} [format %.5f [set $kind]] ""]
    }
  }
  puts "pin_antenna: $pin [dict get $areas $pin]"
}
if {[llength $missing]} {
  error "pin_antenna: [llength $missing] pins without antenna areas:\n[join $missing \n]"
}

# Insert the areas ahead of each pin's first port in the abstract, and keep
# every other line as it is
set input [open $::env(ABSTRACT)]
set lines [split [read -nonewline $input] \n]
close $input
set macro ""
set pin ""
set found 0
set written {}
set abstract_pins {}
set text {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO {
      set macro [lindex $words 1]
      if {$macro eq $design} {
        set found 1
      }
    }
    PIN {
      set pin [lindex $words 1]
      if {$macro eq $design} {
        lappend abstract_pins $pin
      }
    }
    PORT {
      if {$macro eq $design && [dict exists $areas $pin] && $pin ni $written} {
        regexp {^\s*} $line indent
        foreach {kind keyword} {gate ANTENNAGATEAREA diff ANTENNADIFFAREA} {
          if {[dict exists $areas $pin $kind]} {
            lappend text "$indent$keyword [dict get $areas $pin $kind] ;"
          }
        }
        lappend written $pin
      }
    }
  }
  lappend text $line
}

# Check that the abstract and the database have the same pins
if {!$found} {
  error "pin_antenna: $::env(ABSTRACT) has no macro $design"
}
foreach pin $abstract_pins {
  if {[$block findBTerm $pin] eq "NULL"} {
    error "pin_antenna: pin $pin of $::env(ABSTRACT) is not a port of $design"
  }
}
foreach pin [dict keys $areas] {
  if {$pin ni $written} {
    error "pin_antenna: port $pin of $design is not a pin of $::env(ABSTRACT)"
  }
}

# Write the abstract with the areas
set output [open $::env(OUTPUT) w]
puts $output [join $text \n]
close $output

# Report the totals
set gate_total 0.0
set diff_total 0.0
dict for {pin pin_areas} $areas {
  if {[dict exists $pin_areas gate]} {
    set gate_total [expr {$gate_total + [dict get $pin_areas gate]}]
  }
  if {[dict exists $pin_areas diff]} {
    set diff_total [expr {$diff_total + [dict get $pin_areas diff]}]
  }
}
stage_result [format "antenna areas on %d pins, gate %.2f um2, diffusion %.2f um2" \
  [llength $written] $gate_total $diff_total]
