# Scan chain stitching

source $::env(SCRIPTS)/load.tcl
load_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "stitch: no clock port found for [$inst getName]"
  }
  dict lappend domains $port $inst
}
dict for {port flops} $domains {
  puts "stitch: [llength $flops] scan flops on $port"
}

# Keep each synchronizer's stages together, first stage ahead of the next, so
# that a first stage never ends a chain and feeds only its own next stage.
proc domain_units {flops} {
  set by_name {}
  foreach inst $flops {
    dict set by_name [$inst getName] $inst
  }
  set units {}
  set taken {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $taken $name]} {
      continue
    }
    if {[regexp {^(.*)/meta\$(.*)$} $name -> prefix suffix]} {
      set second ""
      dict for {other other_inst} $by_name {
        if {[string match "$prefix/q\$*" $other]} {
          set second $other_inst
        }
      }
      if {$second eq ""} {
        error "stitch: no second stage for $name"
      }
      dict set taken $name 1
      dict set taken [$second getName] 1
      lappend units [list $inst $second]
    }
  }
  foreach inst $flops {
    if {![dict exists $taken [$inst getName]]} {
      lappend units [list $inst]
    }
  }
  return $units
}

# Order units along bands across the longer side of their spread, alternating
# the direction in each band, and cut the order into equal chains.
proc order_units {units chains band} {
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set along [expr {$width >= $height ? 0 : 1}]
  set across [expr {1 - $along}]

  set keyed {}
  foreach unit $units {
    set point [location [lindex $unit 0]]
    lappend keyed [list [lindex $point $along] [lindex $point $across] $unit]
  }
  set keyed [lsort -real -index 0 $keyed]

  # split along the long side into one region a chain
  set per_chain [expr {int(ceil(double([llength $keyed]) / $chains))}]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set region [lrange $keyed [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set banded {}
    foreach item $region {
      lassign $item position cross unit
      set index [expr {int($position / $band)}]
      set key [expr {$index % 2 ? -$cross : $cross}]
      lappend banded [list $index $key $unit]
    }
    # lsort is stable, so the second sort keeps the order within a band
    set banded [lsort -real -index 1 $banded]
    set banded [lsort -integer -index 0 $banded]
    lappend result [lmap item $banded {lindex $item 2}]
  }
  return $result
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc port_location {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  return [$bterm getNet]
}

# Drive a scan output port from the last flop of its chain through an AND gate
# with scan_en, as the RTL does for the partition chains, so that the port is
# low in functional operation. The gate replaces the tie that the netlist has on
# the port, or feeds the port's buffer.
proc drive_scan_out {block port_name last_net enable} {
  set net [port_net $block $port_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "stitch: $port_name has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set suffix [regsub -all {\W} $port_name _]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_out_gate_$suffix]
  [$gate findITerm A] connect $last_net
  [$gate findITerm B] connect $enable
  if {[string match sg13g2_tie* $master]} {
    $driver disconnect
    odb::dbInst_destroy $inst
    [$gate findITerm X] connect $net
    lassign [port_location $block $port_name] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 5000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 5000)}]
  } elseif {[string match sg13g2_buf* $master]} {
    set input [$inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    set gated [odb::dbNet_create $block scan_out_gated_$suffix]
    [$gate findITerm X] connect $gated
    $input connect $gated
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
    lassign [$inst getLocation] x y
  } else {
    error "stitch: $port_name is driven by $master, which is not a tie or a buffer"
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Stitch the chains of each domain
set band [expr {$::env(SCAN_BAND) * $dbu}]
set enable [port_net $block scan_en]
set report {}
foreach {domain indices} $::env(SCAN_CHAIN_PORTS) {
  if {![dict exists $domains $domain]} {
    error "stitch: no scan flops on $domain"
  }
  set indices [split $indices ,]
  set chains [order_units [domain_units [dict get $domains $domain]] [llength $indices] $band]
  foreach index $indices units $chains {
    set in_port "scan_in\[$index\]"
    set out_port "scan_out\[$index\]"

    # start the chain at the end nearer its scan input
    set first [location [lindex $units 0 0]]
    set last [location [lindex $units end end]]
    if {[distance $last [port_location $block $in_port]] < [distance $first [port_location $block $in_port]]} {
      set units [lreverse $units]
    }

    set previous [port_net $block $in_port]
    set length 0
    set wire 0
    set point [port_location $block $in_port]
    foreach unit $units {
      foreach inst $unit {
        connect_pin $inst SCD $previous
        connect_pin $inst SCE $enable
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block scan_net_[incr ::unnamed]]
          [$inst findITerm Q] connect $previous
        }
        set here [location $inst]
        set wire [expr {$wire + [distance $point $here]}]
        set point $here
        incr length
      }
    }
    drive_scan_out $block $out_port $previous $enable
    lappend report "$domain chain $index: $length flops, [format %.0f [expr {double($wire) / $dbu}]] um"
  }
}
foreach line $report {
  puts "stitch: $line"
}

# Buffer the enable and the chain wires
repair_design
estimate_parasitics -placement

# Size the enable tree for its port budget in functional mode
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence sizeup,swap,buffer -verbose
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
stage_result [format "[llength $report] chains stitched, worst setup %.3f ns, worst hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach line $report {
  stage_result $line
}
save_stage
