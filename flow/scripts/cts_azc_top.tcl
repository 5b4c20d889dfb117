# Top clock trunk and register tree

source $::env(SCRIPTS)/load.tcl
load_stage
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(TRUNK_PITCH) * $dbu)}]
set trunk_master [$db findMaster $::env(TRUNK_BUF)]

# Find the clock port, the partitions and their clock pins
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    lappend partitions [list [[$inst findITerm clk] getBBox] $inst]
  }
}
set partitions [lmap item [lsort -command {apply {{a b} {expr {[[lindex $a 0] yMin] - [[lindex $b 0] yMin]}}}} $partitions] {lindex $item 1}]
set stack_east 0
set stack_south 1e12
foreach inst $partitions {
  set stack_east [expr {max($stack_east, [[$inst getBBox] xMax])}]
  set stack_south [expr {min($stack_south, [[$inst getBBox] yMin])}]
}

# Place an instance at the nearest row origin that holds it
proc place_at {inst x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] - 20000} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$box yMin]]
    }
  }
  $inst setLocation [expr {$x - $x % 480}] [lindex $best 1]
  $inst setPlacementStatus PLACED
}

proc add_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_at $inst $x $y
  return $inst
}

# Remove the buffers that placement left on the clock net
set clock_buffers {}
set frontier [list $clock_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        lappend clock_buffers [$inst getName]
        lappend next [[$inst findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]] getNet]
      }
    }
  }
  set frontier $next
}
puts "trunk: [llength $clock_buffers] buffers removed from the clock net"
if {[llength $clock_buffers]} {
  remove_buffers {*}$clock_buffers
}

# Take every sink off the port net, keeping it for the trunk root
set partition_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    dict set partition_pins [$inst getName] $iterm
  } elseif {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    dict set gate_pins [$inst getName] $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}
puts "trunk: [dict size $partition_pins] partition clock pins, [dict size $gate_pins] clock gates, [llength $register_pins] register clock pins"

# Run the trunk east along the south margin below the stack
set trunk_y [expr {([[$block getCoreArea] yMin] + $stack_south) / 2}]
set column_x [expr {$stack_east + 20 * $dbu}]
set points {}
for {set x [$port_box xMin]} {$x < $column_x} {incr x $pitch} {
  lappend points [list $x $trunk_y]
}
lappend points [list $column_x $trunk_y]

# Then north along the west side of the top column, with a node at each partition pin
set north_y {}
set last_pin_y [[[[lindex $partitions end] findITerm clk] getBBox] yMin]
for {set y [expr {$trunk_y + $pitch}]} {$y < $last_pin_y} {incr y $pitch} {
  lappend north_y $y
}
foreach inst $partitions {
  lappend north_y [[[$inst findITerm clk] getBBox] yMin]
}
foreach y [lsort -integer -unique $north_y] {
  lappend points [list $column_x $y]
}

set previous $clock_net
set trunk_nets {}
set index 0
foreach point $points {
  lassign $point x y
  set net [odb::dbNet_create $block clk_trunk_$index]
  $net setSigType CLOCK
  add_buffer clk_trunk_buffer_$index $trunk_master $x $y $previous $net
  lappend trunk_nets [list $y $x $net]
  set previous $net
  incr index
}

# Return the trunk net nearest a point, on the north run only where asked
proc nearest_trunk_net {trunk_nets x y {column_x ""}} {
  set best ""
  foreach node $trunk_nets {
    lassign $node node_y node_x net
    if {$column_x ne "" && $node_x != $column_x} {
      continue
    }
    set distance [expr {abs($node_y - $y) + abs($node_x - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

# Tap each partition clock pin from the trunk node beside it
set taps {}
foreach inst $partitions {
  set pin [dict get $partition_pins [$inst getName]]
  set box [$pin getBBox]
  set net [odb::dbNet_create $block clk_[$inst getName]]
  $net setSigType CLOCK
  $pin connect $net
  set trunk [nearest_trunk_net $trunk_nets $column_x [$box yMin] $column_x]
  set tap [add_buffer clk_tap_[$inst getName] $trunk_master $column_x [$box yMin] $trunk $net]
  dict set taps [$inst getName] $tap
}

# Tap each clock gate and the table SRAM from the trunk node beside it, so that
# its branch is balanced like a partition's. On the register tree the tree
# builder would clock the SRAM more than a nanosecond early.
dict for {name pin} $gate_pins {
  set box [[$pin getInst] getBBox]
  set net [odb::dbNet_create $block clk_gate_[regsub -all {\W} $name _]]
  $net setSigType CLOCK
  $pin connect $net
  set trunk [nearest_trunk_net $trunk_nets $column_x [$box yMin] $column_x]
  set tap [add_buffer clk_tap_gate_[regsub -all {\W} $name _] $trunk_master [expr {$column_x + 10 * $dbu}] [$box yMin] $trunk $net]
  dict set taps $name $tap
}

# Root the register tree at the trunk node nearest the registers' centre
set sum_x 0
set sum_y 0
foreach iterm $register_pins {
  set box [[$iterm getInst] getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_y [expr {$sum_y / [llength $register_pins]}]
set register_net [odb::dbNet_create $block clk_registers]
$register_net setSigType CLOCK
foreach iterm $register_pins {
  $iterm connect $register_net
}
set trunk [nearest_trunk_net $trunk_nets $column_x $centre_y $column_x]
set register_root [add_buffer clk_register_root [$db findMaster $::env(CTS_ROOT_BUF)] \
  [expr {$column_x + 10 * $dbu}] $centre_y $trunk $register_net]
detailed_placement

# Build the register trees under the root, behind the clock gates and on pclk
# The trunk is left out of the list, so the tree builder keeps it as placed.
set tree_nets [list clk_registers [[[$block findBTerm pclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "trunk: tree nets $tree_nets"
clock_tree_synthesis -clk_nets $tree_nets -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none
detailed_placement

# Balance on the propagated clock
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Insertion inside the partition from its slow Liberty view
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) */$::env(PARTITION)_slow.lib]
set text [read [set channel [open $view]]]
close $channel
set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach kind {min max} {
  if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
    error "trunk: no ${kind}_clock_tree_path in $view"
  }
  set insertion($kind) $value
}
set partition_insertion [expr {($insertion(min) + $insertion(max)) / 2}]
puts "trunk: partition insertion $insertion(min) to $insertion(max) ns from $view, balanced to $partition_insertion ns"

# Mean, least and greatest clock arrival at the registers below a net
proc sink_arrivals {net} {
  set values {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
          if {$arrival ne "" && abs($arrival) < 1e6} {
            lappend values $arrival
          }
        }
      }
    }
    set frontier $next
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Arrival of each branch: partitions from their pin and view, registers measured
proc branch_arrivals {} {
  global partitions partition_insertion taps register_root
  set arrivals {}
  foreach inst $partitions {
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    dict set arrivals [$inst getName] [list [expr {$arrival + $partition_insertion}] \
      [expr {$arrival + $::insertion(min)}] [expr {$arrival + $::insertion(max)}]]
  }
  dict for {name tap} $taps {
    if {![dict exists $arrivals $name]} {
      dict set arrivals $name [sink_arrivals [[$tap findITerm X] getNet]]
    }
  }
  dict set arrivals registers [sink_arrivals [[$register_root findITerm X] getNet]]
  return $arrivals
}

# Delay the early branches until all meet within a step of one delay cell
set delay_master $::env(TRUNK_DELAY_CELL)
set added 0
for {set round 0} {$round < 40} {incr round} {
  set arrivals [branch_arrivals]
  set target [tcl::mathfunc::max {*}[lmap {name value} $arrivals {lindex $value 0}]]
  puts "trunk: round $round, [join [lmap {name value} $arrivals {format "%s %.3f (%.3f to %.3f)" $name {*}$value}] ", "]"
  set changed 0
  dict for {name value} $arrivals {
    set deficit [expr {$target - [lindex $value 0]}]
    if {$deficit <= 0.12} {
      continue
    }
    set driver [expr {$name eq "registers" ? $register_root : [dict get $taps $name]}]
    set master [expr {$deficit > 0.45 ? $delay_master : "sg13g2_buf_2"}]
    set location [list [expr {[[$driver getBBox] xMin] / double($dbu)}] [expr {[[$driver getBBox] yMin] / double($dbu)}]]
    insert_buffer -buffer_cell $master -load_pins [get_pins [$driver getName]/A] \
      -location $location -buffer_name clk_balance_[incr added] -net_name clk_balance_net
    set changed 1
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}
puts "trunk: $added balancing cells"
detailed_placement

# Leaf nets of the clk trees, with the mean arrival at their register pins
proc leaf_arrivals {} {
  set sums {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict lappend sums [[$iterm getNet] getName] $arrival
  }
  set leaves {}
  dict for {name values} $sums {
    dict set leaves $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $leaves
}

# Driver instance of a net, if it is a clock buffer
proc leaf_driver {name} {
  set net [[ord::get_db_block] findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Worst setup slack of the paths that the registers on each leaf launch
proc launch_slacks {} {
  set worst {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set name [[$iterm getNet] getName]
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
      set slack [get_property $output slack_max]
      if {$slack eq "" || abs($slack) > 1e6} {
        continue
      }
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
  return $worst
}

# Delay the early leaves of the register trees towards the latest branch, a
# buffer or a delay cell at a time at the leaf driver's input. The tree builder
# leaves some 0.7 ns between the leaves of a tree as long as the top column.
# A leaf less than LEAF_DELAY_GUARD ns early is left alone where its registers
# launch paths with less slack than the delay would take: such a delay on the
# solver's tick counter put 0.36 ns of negative skew on its worst path.
set leaf_added 0
set leaf_kept 0
for {set round 0} {$round < 8} {incr round} {
  set leaves [leaf_arrivals]
  set arrivals [branch_arrivals]
  set target [tcl::mathfunc::max {*}[lmap {name value} $arrivals {lindex $value 0}]]
  set early 0
  set launch [launch_slacks]
  dict for {name arrival} $leaves {
    set deficit [expr {$target - $arrival}]
    if {$deficit <= 0.1} {
      continue
    }
    set driver [leaf_driver $name]
    if {$driver eq ""} {
      continue
    }
    if {$deficit < $::env(LEAF_DELAY_GUARD) && [dict exists $launch $name] && [dict get $launch $name] < $deficit} {
      incr leaf_kept
      continue
    }
    set master [expr {$deficit > 0.45 ? $delay_master : "sg13g2_buf_2"}]
    set box [$driver getBBox]
    insert_buffer -buffer_cell $master -load_pins [get_pins [$driver getName]/A] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name clk_leaf_delay_[incr leaf_added] -net_name clk_leaf_delay_net
    incr early
  }
  puts [format "trunk: leaf round %d, target %.3f ns, %d of %d leaves delayed" $round $target $early [dict size $leaves]]
  if {!$early} {
    break
  }
  estimate_parasitics -placement
}
puts "trunk: $leaf_added leaf delay cells, $leaf_kept leaves kept early for their launch slack"
detailed_placement
check_placement

# Hold the trunk and its taps in place for the later legalizations
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk_buffer|tap|register_root|balance|leaf_delay)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Size the scan enable tree alone first, with every other path cut for this
# repair, since the enable reaches every register of the top from one port
# and the general repair spends its passes on it.
set other_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] scan_en]
set_false_path -from [all_registers]
set_false_path -from [get_ports $other_inputs]
repair_timing -setup -setup_margin 0 -sequence sizeup,swap,buffer -verbose
unset_path_exceptions -from [all_registers]
unset_path_exceptions -from [get_ports $other_inputs]
detailed_placement

source $::env(SCRIPTS)/cts_repair.tcl

# Guard the nets across each partition edge with a diode, since the partition's
# abstract has no antenna figures and the checker cannot see them: one beside
# each partition input pin, and one beside each gate that a partition drives
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set guarded {}
    if {[$iterm isInputSignal]} {
      lappend guarded $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend guarded $load
        }
      }
    }
    foreach pin $guarded {
      set box [$pin getBBox]
      set diode [odb::dbInst_create $block $diode_master partition_diode_[incr diodes]]
      [$diode findITerm A] connect $net
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
    }
  }
}
detailed_placement
check_placement
global_connect
stage_result "$diodes diodes at the partition edges"

set arrivals [branch_arrivals]
set low [tcl::mathfunc::min {*}[lmap {name value} $arrivals {lindex $value 1}]]
set high [tcl::mathfunc::max {*}[lmap {name value} $arrivals {lindex $value 2}]]
stage_result "trunk of $index buffers, $added balancing cells, [join [lmap {name value} $arrivals {format "%s %.3f (%.3f to %.3f)" $name {*}$value}] ", "]"
stage_result [format "insertion %.3f to %.3f ns over the registers of both levels, skew %.3f ns" $low $high [expr {$high - $low}]]
save_stage
