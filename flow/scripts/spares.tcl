# Spare cells

# Free row segments, as {y0 y1 orient x0 x1} in database units: every row less
# the macros with their halos and every placement blockage, soft ones too
proc spare_free_segments {{soft_blockages 1}} {
  set block [ord::get_db_block]
  set halo 0
  if {[info exists ::env(MACRO_HALO)] && $::env(MACRO_HALO) ne ""} {
    set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {!$soft_blockages && [$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} {
        continue
      }
      set remaining {}
      foreach span $free {
        lassign $span a b
        if {$x1 <= $a || $x0 >= $b} {
          lappend remaining $span
          continue
        }
        if {$x0 > $a} {
          lappend remaining [list $a $x0]
        }
        if {$x1 < $b} {
          lappend remaining [list $x1 $b]
        }
      }
      set free $remaining
    }
    foreach span $free {
      lappend segments [list [$box yMin] [$box yMax] [$row getOrient] {*}$span]
    }
  }
  return [lsort -integer -index 0 $segments]
}

# Group points on a checkerboard lattice of the pitch over the free rows'
# bounding box, centred on it. Every point of the lattice's area is then within
# one pitch of a group along the wires (Manhattan distance).
proc spare_group_points {segments pitch} {
  set x0 [tcl::mathfunc::min {*}[lmap segment $segments {lindex $segment 3}]]
  set x1 [tcl::mathfunc::max {*}[lmap segment $segments {lindex $segment 4}]]
  set y0 [lindex $segments 0 0]
  set y1 [tcl::mathfunc::max {*}[lmap segment $segments {lindex $segment 1}]]
  set columns [expr {max(1, round(double($x1 - $x0) / $pitch))}]
  set rows [expr {max(1, round(double($y1 - $y0) / $pitch))}]
  set left [expr {$x0 + ($x1 - $x0 - ($columns - 1) * $pitch) / 2}]
  set bottom [expr {$y0 + ($y1 - $y0 - ($rows - 1) * $pitch) / 2}]
  set points {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i [expr {$j % 2}]} {$i < $columns} {incr i 2} {
      lappend points [list [expr {$left + $i * $pitch}] [expr {$bottom + $j * $pitch}]]
    }
  }
  return $points
}

# Extra group points beside the placed cells that match the patterns of
# SPARE_NEAR, one at the middle of each cluster of them. Cells closer than a
# pitch to each other along y form one cluster.
proc spare_near_points {pitch} {
  if {![info exists ::env(SPARE_NEAR)] || $::env(SPARE_NEAR) eq ""} {
    return {}
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::env(SPARE_NEAR) {
      if {[string match $pattern [$inst getName]]} {
        lappend found [$inst getLocation]
        break
      }
    }
  }
  if {![llength $found]} {
    error "spares: no cell matches SPARE_NEAR $::env(SPARE_NEAR)"
  }
  set points {}
  set cluster {}
  foreach location [lsort -integer -index 1 $found] {
    if {[llength $cluster] && [lindex $location 1] - [lindex $cluster end 1] > $pitch} {
      lappend points [spare_cluster_middle $cluster]
      set cluster {}
    }
    lappend cluster $location
  }
  lappend points [spare_cluster_middle $cluster]
  return $points
}

proc spare_cluster_middle {cluster} {
  set count [llength $cluster]
  set x [tcl::mathop::+ {*}[lmap location $cluster {lindex $location 0}]]
  set y [tcl::mathop::+ {*}[lmap location $cluster {lindex $location 1}]]
  return [list [expr {round(double($x) / $count)}] [expr {round(double($y) / $count)}]]
}

# First site from x on in a row at which a cell of the given size overlaps none
# of the boxes
proc spare_clear_of {boxes x y width height origin site_width} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $boxes {
      lassign $box left bottom right upper
      if {$left < $x + $width && $right > $x && $bottom < $y + $height && $upper > $y} {
        set x [expr {$origin + ($right - $origin + $site_width - 1) / $site_width * $site_width}]
        set moved 1
      }
    }
  }
  return $x
}

# Free segment of the row at y that holds x, or an empty list
proc spare_segment_at {segments x y} {
  foreach segment $segments {
    lassign $segment y0 y1 orient a b
    if {$y >= $y0 && $y < $y1 && $x >= $a && $x < $b} {
      return $segment
    }
  }
  return {}
}

# Create the spare groups, place them near their lattice points and tie their
# inputs low. The gates and ties are dont_touch. The flops are not, because a
# dont_touch flop stops the clock tree builder (ODB-0370), and they survive
# without it: they are plain flops outside the scan chains and on no clock.
proc create_spare_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # Look up the kinds and the tie
  set masters {}
  foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    lappend masters $master
  }
  set tie_master [$db findMaster sg13g2_tielo]
  set inputs 0
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr inputs
      }
    }
  }

  # Keep each tie to at most six loads, under the Liberty limit of eight, so
  # that four ties serve the 23 inputs of a group.
  set tie_loads 6
  set ties [expr {($inputs + $tie_loads - 1) / $tie_loads}]

  # Put the lattice on the free rows, and the extra points on the rows that only
  # soft blockages keep the global placer out of
  set lattice_segments [spare_free_segments]
  set near_segments [spare_free_segments 0]
  set targets {}
  foreach point [spare_group_points $lattice_segments $pitch] {
    lappend targets [list {*}$point lattice]
  }
  set near_points [spare_near_points $pitch]
  foreach point $near_points {
    lappend targets [list {*}$point near]
  }
  set points [lmap target $targets {lrange $target 0 1}]

  # Step the groups around the cells that are placed already, such as the
  # clamps fixed in the top's west margin
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set protected {}
  set group 0
  set skipped 0
  set created 0
  foreach target $targets {
    lassign $target x y kind
    set segments [expr {$kind eq "lattice" ? $lattice_segments : $near_segments}]
    set row_ys [lsort -integer -unique [lmap segment $segments {lindex $segment 0}]]
    set home [spare_segment_at $segments $x $y]
    if {![llength $home]} {
      incr skipped
      continue
    }

    # Create the group's kinds and ties
    set cells {}
    foreach master $masters {
      set kind [regsub {^sg13g2_(.*?)(_[0-9]+)?$} [$master getName] {\1}]
      lappend cells [odb::dbInst_create $block $master spare_${group}_$kind]
    }
    set tie_nets {}
    for {set index 0} {$index < $ties} {incr index} {
      set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$index]
      set net [odb::dbNet_create $block spare_${group}_low_$index]
      [$tie findITerm L_LO] connect $net
      lappend tie_nets $net
      set cells [linsert $cells [expr {$index * 3}] $tie]
    }

    # Tie every input, spreading the loads over the ties
    set load 0
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $tie_nets [expr {$load % $ties}]]
          incr load
        }
      }
      if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        lappend protected $inst
      }
    }

    # Lay the group out in runs on the rows nearest the point, each run centred
    # on the point inside its free segment and clear of the cells placed already
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set run [expr {$width / 3 + 4 * $site_width}]
    set row_index [lsearch -exact $row_ys [lindex $home 0]]
    set candidates {}
    foreach offset {0 -1 1 -2 2 -3 3 -4 4} {
      set index [expr {$row_index + $offset}]
      if {$index < 0 || $index >= [llength $row_ys]} {
        continue
      }
      set row_y [lindex $row_ys $index]
      set segment [spare_segment_at $segments $x $row_y]
      if {[llength $segment]} {
        lappend candidates [list $row_y {*}[lrange $segment 2 4]]
      }
    }
    set pending $cells
    foreach row $candidates {
      lassign $row row_y orient a b
      set cursor [expr {min(max($x - $run / 2, $a), max($a, $b - $run))}]
      set cursor [expr {$a + ($cursor - $a) / $site_width * $site_width}]
      set end [expr {$cursor + $run}]
      while {[llength $pending] && $cursor < $end} {
        set inst [lindex $pending 0]
        set cell_width [[$inst getMaster] getWidth]
        set cell_height [[$inst getMaster] getHeight]
        set cursor [spare_clear_of $taken $cursor $row_y $cell_width $cell_height $a $site_width]
        if {$cursor + $cell_width > $b} {
          break
        }
        $inst setOrient $orient
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus FIRM
        lappend taken [list $cursor $row_y [expr {$cursor + $cell_width}] [expr {$row_y + $cell_height}]]
        set pending [lrange $pending 1 end]
        incr cursor $cell_width
        incr created
      }
    }
    if {[llength $pending]} {
      error "spares: group $group at $x $y has no room for [llength $pending] of its cells"
    }
    incr group
  }

  # Connect the supply pins by the level's own rules and count them. Only then
  # are the gates and ties made dont_touch, because a dont_touch instance takes
  # no new connection, and global_connect skips it (ODB-0383).
  global_connect
  foreach inst $protected {
    $inst setDoNotTouch 1
  }
  set connected 0
  set supply_pins 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        if {[$iterm getNet] ne "NULL"} {
          incr connected
        }
      }
    }
  }
  puts "spares: [expr {[llength $points] - [llength $near_points]}] lattice points at a pitch of $::env(SPARE_PITCH) um\
    and [llength $near_points] beside SPARE_NEAR cells, $skipped off the free rows"
  stage_result "$group spare groups of [llength $masters] cells and $ties ties, $created cells, $connected of $supply_pins supply pins connected"
  if {$group == 0 || $connected != $supply_pins} {
    error "spares: $group groups placed, $connected of $supply_pins supply pins connected"
  }
}
