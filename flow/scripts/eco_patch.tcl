# Netlist patch commands

# Each added cell is placed on the instance that it joins, and the legalizer
# then moves it to the nearest free sites
set ::added {}
set ::touched {}
set ::block [ord::get_db_block]

# Names in the patch are written as the netlist prints them, and the database
# keeps a bus bit's brackets escaped
proc db_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_net_or_new {name} {
  set net [db_net $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "eco: no net $name in the start database"
    }
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::touched [$net getName] $net
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc new_cell {name master_name location} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  dict set ::added $name $inst
  return $inst
}

proc connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [find_net_or_new $net_name]
}

# Add a gate, placed beside the first instance on its nets
proc add_gate {name master pins} {
  set location {}
  foreach {pin net_name} $pins {
    set net [db_net $net_name]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
      set location [[[lindex [$net getITerms] 0] getInst] getLocation]
      break
    }
  }
  if {$location eq ""} {
    error "eco: $name joins no placed instance"
  }
  set inst [new_cell $name $master $location]
  foreach {pin net_name} $pins {
    connect $inst $pin $net_name
  }
}

# Put a gate between a pin and the net that drives it
proc insert_before_pin {inst_name pin name master input others} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set gate [new_cell $name $master [$inst getLocation]]
  connect $gate $input [$old getName]
  foreach {other net_name} $others {
    connect $gate $other $net_name
  }
  connect $inst $pin ${name}_out
  connect $gate [gate_output $gate] ${name}_out
}

# Put a gate between a driver and its net
proc insert_after_driver {inst_name pin name master input others} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [[$iterm getNet] getName]
  set gate [new_cell $name $master [$inst getLocation]]
  connect $inst $pin ${name}_in
  connect $gate $input ${name}_in
  foreach {other net_name} $others {
    connect $gate $other $net_name
  }
  connect $gate [gate_output $gate] $old
}

proc gate_output {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "eco: [$inst getName] has no output"
}
