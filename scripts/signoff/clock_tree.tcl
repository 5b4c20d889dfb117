# Clock insertion delay, skew and slew, flat

set check_name clock_tree
source [file join [file dirname [info script]] flat_load.tcl]

set max_insertion [setting MAX_INSERTION 5.1]
set max_skew [setting MAX_SKEW 0.7]
foreach value [list $max_insertion $max_skew] {
  if {![string is double -strict $value]} {
    fail_check "MAX_INSERTION and MAX_SKEW must be numbers of ns, not '$value'"
  }
}

# Record the clock slew limits while the constraints are read
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -regexp [lrange $args 0 end-1] {^-}] 0]
    foreach object [lindex $args end] {
      if {[string match {_*_p_Clock} $object]} {
        dict set ::slew_limits [get_name $object] $value
      } else {
        foreach clock [get_clocks $object] {
          dict set ::slew_limits [get_name $clock] $value
        }
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Early and late arrival of the rising edge at a pin, in seconds after the
# source edge that launched it, for each propagated clock
proc rise_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
        continue
      }
      if {$kind eq "ideal"} {
        fail_check "clock $clock is ideal at [get_full_name $pin]"
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      set index [expr {$side eq "min" ? 0 : 1}]
      if {![dict exists $found $clock]} {
        dict set found $clock [list $time $time]
      } else {
        set pair [dict get $found $clock]
        set old [lindex $pair $index]
        lset pair $index [expr {$side eq "min" ? min($old, $time) : max($old, $time)}]
        dict set found $clock $pair
      }
    }
    $paths finish
  }
  return $found
}

# Return the pin that drives a load pin through its wire
proc wire_driver {pin} {
  set driver ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set driver [$edge from_pin]
    }
  }
  $edges finish
  return $driver
}

set failures {}
foreach mode $modes {
  set slew_limits {}
  load_flat_design $mode 1
  sta::worst_slack_cmd max

  # Sort the clock pins of sequential cells, leaving out clock gates
  set sinks {}
  set srams {}
  set on_port {}
  foreach pin [sta::all_registers -clock_pins] {
    set instance [$pin instance]
    set gate 0
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    if {[get_property [get_property $instance liberty_cell] is_memory]} {
      lappend srams $pin
    } else {
      lappend sinks $pin
    }
    set driver [wire_driver $pin]
    if {$driver ne "" && [$driver is_top_level_port]} {
      lappend on_port [get_full_name $pin]
    }
  }
  if {![llength $sinks]} {
    fail_check "$mode: no register is clocked"
  }

  # Stop where the registers hang straight on a clock port
  if {[llength $on_port]} {
    fail_check "no clock tree is built: [llength $on_port] of [expr {[llength $sinks] + [llength $srams]}]\
      register clock pins are driven straight from a port, such as [lindex $on_port 0]"
  }
  say "$mode: [llength $sinks] registers and [llength $srams] SRAMs on a built tree"

  # Measure the latency of every register from its clock port. The arrival at
  # the port is 0, so the SDC's driving cell and the port's wire are counted in.
  set port_arrival {}
  set port_loads {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
      dict for {found pair} [rise_arrivals $source] {
        if {$found eq $name} {
          dict set port_arrival $name $pair
        }
      }
      set edges [[lindex [$source vertices] 0] out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "wire"} {
          continue
        }
        dict for {found pair} [rise_arrivals [$edge to_pin]] {
          if {$found eq $name && (![dict exists $port_loads $name] || [lindex $pair 1] > [dict get $port_loads $name])} {
            dict set port_loads $name [lindex $pair 1]
          }
        }
      }
      $edges finish
    }
  }
  set latency_file [file join $report_dir ${mode}_latency.txt]
  set file [open $latency_file w]
  puts $file "# pin clock early_ns late_ns (from the clock port, $corner corner)"
  set figures {}
  foreach group {sinks srams} {
    foreach pin [set $group] {
      dict for {clock pair} [rise_arrivals $pin] {
        if {![dict exists $port_arrival $clock]} {
          continue
        }
        lassign [dict get $port_arrival $clock] port_early port_late
        set early [user_time [expr {[lindex $pair 0] - $port_early}]]
        set late [user_time [expr {[lindex $pair 1] - $port_late}]]
        set middle [expr {($early + $late) / 2}]
        set name [get_full_name $pin]
        puts $file [format "%s %s %.4f %.4f" $name $clock $early $late]
        if {![dict exists $figures $group $clock]} {
          dict set figures $group $clock [list $late $name $middle $name $middle $name 0]
        }
        lassign [dict get $figures $group $clock] worst worst_pin high high_pin low low_pin count
        if {$late > $worst} {
          set worst $late
          set worst_pin $name
        }
        if {$middle > $high} {
          set high $middle
          set high_pin $name
        }
        if {$middle < $low} {
          set low $middle
          set low_pin $name
        }
        dict set figures $group $clock [list $worst $worst_pin $high $high_pin $low $low_pin [incr count]]
      }
    }
  }
  close $file

  # Judge insertion and skew over the registers of both levels
  if {![dict exists $figures sinks]} {
    fail_check "$mode: no register has a clock arrival from a clock port"
  }
  dict for {clock values} [dict get $figures sinks] {
    lassign $values worst worst_pin high high_pin low low_pin count
    set skew [expr {$high - $low}]
    say [format "%s %s: %d registers, insertion %.3f ns at most (limit %.3f), skew %.3f ns (limit %.3f)" \
      $mode $clock $count $worst $max_insertion $skew $max_skew]
    say "  latest $worst_pin, earliest $low_pin"
    if {[dict exists $port_loads $clock]} {
      say [format "  of which %.3f ns to the first loads of the port, through the driving cell and wire" \
        [user_time [dict get $port_loads $clock]]]
    }
    if {$worst > $max_insertion} {
      lappend failures [format "%s %s insertion %.3f ns at %s, above %.3f ns" $mode $clock $worst $worst_pin $max_insertion]
    }
    if {$skew > $max_skew} {
      lappend failures [format "%s %s skew %.3f ns between %s and %s, above %.3f ns" $mode $clock $skew \
        $high_pin $low_pin $max_skew]
    }
  }
  if {[dict exists $figures srams]} {
    dict for {clock values} [dict get $figures srams] {
      lassign $values worst worst_pin high high_pin low low_pin count
      say [format "%s %s: %d SRAM clock pins from %.3f to %.3f ns (not judged)" $mode $clock $count $low $high]
    }
  }
  say "$mode: latencies in $latency_file"

  # Judge the slew on every pin of the tree against the constraints' limit
  if {![dict size $slew_limits]} {
    say "$mode: the constraints set no set_max_transition -clock_path, so clock slew is not judged"
    continue
  }
  set worst_slew {}
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {![dict exists $slew_limits $name]} {
        continue
      }
      if {![dict exists $worst_slew $name] || $slew > [lindex [dict get $worst_slew $name] 0]} {
        dict set worst_slew $name [list $slew [get_full_name $pin]]
      }
      if {$slew > [dict get $slew_limits $name]} {
        dict incr over $name
      }
    }
  }
  dict for {clock limit} $slew_limits {
    if {![dict exists $worst_slew $clock]} {
      lappend failures "$mode $clock: no tree pin found for its slew limit"
      continue
    }
    lassign [dict get $worst_slew $clock] slew pin
    say [format "%s %s: worst tree slew %.3f ns at %s (limit %.3f)" $mode $clock $slew $pin $limit]
    if {[dict exists $over $clock]} {
      lappend failures [format "%s %s: %d tree pins above %.3f ns, the worst %.3f ns at %s" $mode $clock \
        [dict get $over $clock] $limit $slew $pin]
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    say $failure
  }
  puts "FAIL clock_tree: [llength $failures] misses at the $corner corner"
  exit 1
}
puts "PASS clock_tree: $top at the $corner corner, insertion at most $max_insertion ns and skew at most $max_skew ns in every mode"
exit 0
