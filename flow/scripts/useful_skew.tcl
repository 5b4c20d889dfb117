# Useful skew on the routed level

# Worst setup slack at a register's data inputs (side in) or outputs (side out)
proc register_slack {pin side} {
  set direction [expr {$side eq "in" ? "input" : "output"}]
  set worst 1e9
  foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==$direction"] {
    if {[get_property $other is_clock]} {
      continue
    }
    set slack [get_property $other slack_max]
    if {$slack ne "" && abs($slack) < 1e6 && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Delay the clock of the registers whose clock pins match ECO_SKEW_PINS by
# ECO_SKEW_BUFFERS buffers in series, added at each leaf net for the pins on it,
# and return the number of buffers. The buffer next to the registers is
# ECO_SKEW_LAST_CELL and the others ECO_SKEW_CELL: with buf_1 next to up to seven
# registers, sign-off read 186 ps of clock slew at the typical corner, over its
# limit of 150 ps. The complex unit's
# stage-2 registers are clocked early in the solver's tree (3.47 to 3.69 ns at
# the slow corner, where the tree reaches 3.99 ns) and their inputs come through
# the multipliers, while their outputs have 0.7 ns or more to spare. Only the
# registers whose inputs still miss setup here are delayed.
proc add_useful_skew {} {
  if {![info exists ::env(ECO_SKEW_PINS)] || $::env(ECO_SKEW_PINS) eq ""} {
    return 0
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach pattern $::env(ECO_SKEW_PINS) {
    foreach pin [get_pins $pattern] {
      if {[register_slack $pin in] >= 0} {
        continue
      }
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
  }
  set added 0
  dict for {net pins} $groups {
    # Place the buffers at the centre of the pins that they drive
    set xs 0.0
    set ys 0.0
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getBBox]
      set xs [expr {$xs + [$box xMin] / double($dbu)}]
      set ys [expr {$ys + [$box yMin] / double($dbu)}]
    }
    set location [list [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}]]
    # Each buffer is added next to the registers, so the last one added drives them
    for {set stage 0} {$stage < $::env(ECO_SKEW_BUFFERS)} {incr stage} {
      set cell [expr {$stage == $::env(ECO_SKEW_BUFFERS) - 1 ? $::env(ECO_SKEW_LAST_CELL) : $::env(ECO_SKEW_CELL)}]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
        -buffer_name clk_skew_[incr added] -net_name clk_skew_net -location $location
    }
  }
  foreach net [$block getNets] {
    if {[string match clk_skew_net* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "skew: $added buffers on [dict size $groups] leaf nets"
  return $added
}

# Clock the registers whose clock pins match ECO_EARLY_PINS one tree level
# earlier: move each pin from its leaf net onto the net that feeds the leaf
# buffer, and return the nets whose pins changed, which the caller routes again.
# The complex unit's swap registers, which start its worst multiplier paths, sat
# at 3.68 ns at the slow corner, and the solver's busy register, which starts the
# worst paths into the unit's data operands, behind a balancing delay at 3.55 ns,
# both above the earliest registers of the tree. Only the registers that still
# launch paths that miss setup here are moved.
proc advance_clocks {} {
  if {![info exists ::env(ECO_EARLY_PINS)] || $::env(ECO_EARLY_PINS) eq ""} {
    return {}
  }
  set touched {}
  foreach pattern $::env(ECO_EARLY_PINS) {
    foreach pin [get_pins $pattern] {
      if {[register_slack $pin out] >= 0} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "skew: [get_full_name $pin] is not driven by a clock buffer"
      }
      set upper [[$driver findITerm A] getNet]
      $iterm disconnect
      $iterm connect $upper
      lappend touched $net $upper
      puts "skew: [get_full_name $pin] moved from [$net getName] to [$upper getName]"
    }
  }
  return [lsort -unique $touched]
}
