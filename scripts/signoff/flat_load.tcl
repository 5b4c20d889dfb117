# Flat design loading

# Sourced by flat_timing.tcl and clock_tree.tcl, in sta or openroad. Every
# setting comes from the environment, since neither tool passes arguments to
# a script.

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set in_openroad [expr {[info commands ::ord::get_db] ne ""}]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc say {text} {
  puts "$::check_name: $text"
  flush stdout
}

proc fail_check {text} {
  puts "FAIL $::check_name: $text"
  flush stdout
  exit 1
}

proc required_file {name {default ""}} {
  set path [setting $name $default]
  if {$path eq ""} {
    fail_check "$name is not set"
  }
  if {![file readable $path]} {
    fail_check "$name: $path is missing"
  }
  return [file normalize $path]
}

# Run a command and return what it printed, so that warnings can be judged
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    puts $text
    fail_check "stopped: $result"
  }
  return $text
}

# Print captured lines and return those that warn or fail
proc complaints {text} {
  set found {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    puts "  $line"
    if {[regexp -nocase {warning|error} $line]} {
      lappend found $line
    }
  }
  return $found
}

# Settings
set top [setting TOP azc_top]
set part [setting PART azc_part]
set part_instances [setting PART_INSTANCES {u_part0 u_part1 u_part2 u_part3}]
if {$part_instances eq "none"} {
  set part_instances {}
}
set corner [setting CORNER]
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C typical typ_1p20V_25C}
set sram_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C typical typ_1p20V_25C}
if {![dict exists $corner_names $corner]} {
  fail_check "CORNER must be one of [dict keys $corner_names], not '$corner'"
}

# Netlists and parasitics, by default from the sign-off runs of both levels.
# TOP_RUN and PART_RUN name the levels' sign-off folders where they differ
# from the designs.
set signoff_dir [file join $project_root build signoff]
set top_run [setting TOP_RUN $top]
set part_run [setting PART_RUN $part]
set top_netlist [required_file TOP_NETLIST [file join $signoff_dir $top_run layout final.v]]
set part_netlist ""
if {[llength $part_instances]} {
  set part_netlist [required_file PART_NETLIST [file join $signoff_dir $part_run layout final.v]]
}
set modes [setting MODES {func func_off shift}]
set sdc_dir [setting SDC_DIR [file join $project_root flow constraints]]
foreach mode $modes {
  if {![file readable [file join $sdc_dir ${top}_$mode.sdc]]} {
    fail_check "no constraints for mode $mode: [file join $sdc_dir ${top}_$mode.sdc] is missing"
  }
}
set parasitics [setting PARASITICS spef]
if {$parasitics ni {spef none}} {
  fail_check "PARASITICS must be spef or none, not '$parasitics'"
}
if {$parasitics eq "spef"} {
  set top_spef [required_file TOP_SPEF [file join $signoff_dir $top_run parasitics [dict get $corner_names $corner].spef]]
  if {[llength $part_instances]} {
    set part_spef [required_file PART_SPEF [file join $signoff_dir $part_run parasitics [dict get $corner_names $corner].spef]]
  }
}
set unannotated_limit [setting UNANNOTATED_LIMIT 0]
set report_dir [setting REPORT_DIR [file join $project_root build scripts $check_name $corner]]
file mkdir $report_dir

# Find the SRAMs that the netlists instantiate
set macros {}
foreach netlist [list $top_netlist $part_netlist] {
  if {$netlist eq ""} {
    continue
  }
  set file [open $netlist]
  set text [read $file]
  close $file
  foreach {- name} [regexp -all -inline {\m(RM_IHPSG13_\w+)\s} $text] {
    if {$name ni $macros} {
      lappend macros $name
    }
  }
}

# Read the libraries of the corner
set platform_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]
set sram_dir [file join [setting PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref sg13g2_sram]
set libraries [setting LIBERTY]
if {$libraries eq ""} {
  lappend libraries [file join $platform_dir lib sg13g2_stdcell_[dict get $corner_names $corner].lib]
  foreach macro $macros {
    lappend libraries [file join $sram_dir lib ${macro}_[dict get $sram_corner_names $corner].lib]
  }
}
say "corner $corner, modes $modes"
foreach library $libraries {
  if {![file readable $library]} {
    fail_check "Liberty $library is missing"
  }
  say "reading $library"
  set problems [lsearch -all -inline -nocase -regexp [split [captured {read_liberty $library}] \n] {error}]
  if {[llength $problems]} {
    fail_check "[file tail $library] did not read cleanly: [lindex $problems 0]"
  }
}

# Read the abstracts too, which openroad needs to link
if {$in_openroad} {
  set lefs [setting LEF]
  if {$lefs eq ""} {
    set lefs [list [file join $platform_dir lef sg13g2_tech.lef] [file join $platform_dir lef sg13g2_stdcell.lef]]
    foreach macro $macros {
      lappend lefs [file join $sram_dir lef $macro.lef]
    }
  }
  foreach lef $lefs {
    if {![file readable $lef]} {
      fail_check "LEF $lef is missing"
    }
    captured {read_lef $lef}
  }
}

# Count the leaf loads that a driver pin reaches through its wire
proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# Sort the drivers that the parasitics leave out. A driver with no load at all
# (a clock tree dummy load, an unused tie or logic output) has no wire to
# extract, so it is skipped and listed. Every other one counts against the
# limit, as does a driver whose net misses some of its pins.
proc sort_unannotated {mode} {
  set listing [captured {report_parasitic_annotation -report_unannotated}]
  set section ""
  set found {}
  set unloaded {}
  set loaded {}
  set partial {}
  foreach line [split $listing \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers?\.$} $line -> count]} {
      set section unannotated
      dict set found unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers?\.$} $line -> count]} {
      set section partial
      dict set found partial $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        fail_check "report_parasitic_annotation lists $name, which is not one pin"
      }
      if {$section eq "partial"} {
        lappend partial $name
      } elseif {[load_count $pin]} {
        lappend loaded $name
      } else {
        lappend unloaded [list $name [get_property [$pin instance] ref_name]]
      }
    } else {
      fail_check "unparsed line from report_parasitic_annotation: $line"
    }
  }
  if {![dict exists $found unannotated] || ![dict exists $found partial]} {
    fail_check "report_parasitic_annotation gave no count of unannotated or partially unannotated drivers"
  }
  if {[dict get $found unannotated] != [llength $loaded] + [llength $unloaded]
      || [dict get $found partial] != [llength $partial]} {
    fail_check "report_parasitic_annotation listed fewer drivers than it counted"
  }

  # List the skipped drivers with their cells
  set unloaded_file [file join $::report_dir unloaded_$mode.txt]
  set file [open $unloaded_file w]
  puts $file "# driver cell (no load, so no parasitics)"
  foreach entry $unloaded {
    puts $file [join $entry " "]
  }
  close $file
  say "$mode: [llength $unloaded] drivers have no load and need no parasitics, skipped, listed in $unloaded_file"

  set unannotated [expr {[llength $loaded] + [llength $partial]}]
  say "$mode: [llength $loaded] loaded drivers without parasitics and [llength $partial] with part of them,\
    at most $::unannotated_limit allowed"
  if {$unannotated > $::unannotated_limit} {
    set listed_file [file join $::report_dir unannotated_$mode.txt]
    set file [open $listed_file w]
    foreach name $loaded {
      puts $file "unannotated $name"
    }
    foreach name $partial {
      puts $file "partial $name"
    }
    close $file
    fail_check "$unannotated loaded drivers are not fully annotated, listed in $listed_file"
  }
}

# Link the top with the partition netlist as a module, read the parasitics and
# the mode's constraints. A second call reads everything again, since a new
# link is the only way to drop the previous mode's constraints.
proc load_flat_design {mode clock_tree_built} {
  global top part part_instances top_netlist part_netlist parasitics

  if {$::in_openroad && [info exists ::loaded_once]} {
    fail_check "openroad can link only once a session: run one mode at a time (MODES=$mode)"
  }
  set ::loaded_once 1

  # Link both levels
  if {$part_netlist ne ""} {
    captured {read_verilog $part_netlist}
  }
  captured {read_verilog $top_netlist}
  if {$::in_openroad} {
    set text [captured {link_design -hier $top}]
  } else {
    set text [captured {link_design $top}]
  }
  set problems [lsearch -all -inline -regexp [split $text \n] {not found|black box|Error}]
  if {[llength $problems]} {
    foreach line $problems {
      puts "  $line"
    }
    fail_check "$top did not link: [llength $problems] unknown modules or cells"
  }

  # Check that every copy is the partition as a module, not a Liberty cell.
  # openroad names each further copy of a module apart (azc_part_u_part1).
  foreach instance $part_instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} {
      fail_check "$instance is not an instance of $top"
    }
    set reference [get_property $cell ref_name]
    if {![get_property $cell is_hierarchical] || ($reference ne $part && $reference ne "${part}_$instance")} {
      fail_check "$instance is a $reference cell, not the module $part"
    }
  }
  set leaves 0
  set black_boxes {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    incr leaves
    if {[get_property $cell liberty_cell] eq "NULL"} {
      lappend black_boxes [get_full_name $cell]
    }
  }
  if {[llength $black_boxes]} {
    fail_check "[llength $black_boxes] instances have no Liberty cell, such as [lrange $black_boxes 0 2]"
  }
  if {[llength $part_instances]} {
    say "$mode: linked $top with $part as a module at [join $part_instances {, }], $leaves cells"
  } else {
    say "$mode: linked $top, $leaves cells"
  }

  # Read the parasitics of each level
  if {$parasitics eq "none"} {
    say "$mode: no parasitics, wire delays are not counted"
  } else {
    say "$mode: reading $::top_spef"
    set problems [complaints [captured {read_spef $::top_spef}]]
    foreach instance $part_instances {
      say "$mode: reading $::part_spef at $instance"
      set problems [concat $problems [complaints [captured {read_spef -path $instance $::part_spef}]]]
    }
    if {[llength $problems]} {
      fail_check "the parasitics did not read cleanly: [lindex $problems 0]"
    }
    sort_unannotated $mode
  }

  # Read the constraints of the mode
  set ::clock_tree_built $clock_tree_built
  set sdc [file join $::sdc_dir ${top}_$mode.sdc]
  say "$mode: reading $sdc"
  set problems [complaints [captured {read_sdc $sdc}]]
  if {[llength $problems]} {
    fail_check "$sdc did not read cleanly: [lindex $problems 0]"
  }
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Time in the user's unit
proc user_time {seconds} {
  return [sta::time_sta_ui $seconds]
}
