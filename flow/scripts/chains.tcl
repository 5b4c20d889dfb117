# Packed chains of repair buffers

# Return the chains of at least four repair buffers, each a list from the first
# buffer to the last, whose buffers stand on average less than the given distance
# (um) apart. Such a chain adds delay and drives no farther than its last buffer:
# after the ECO of run backend-3, twenty buf_1 in series, 2 to 23 um apart, put
# 2.2 ns on a multiplier path of the top. A chain whose buffers stand farther
# apart repeats a long wire and stays.
proc packed_buffer_chains {spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains {}
  set chain {}
  foreach name [concat [buffer_chains 4] {{}}] {
    set inst [expr {$name eq "" ? "NULL" : [$block findInst $name]}]
    # buffer_chains lists the chains one after another, each from its first
    # buffer, so a chain ends where the next buffer does not load the last one
    set continues 0
    if {$inst ne "NULL" && [llength $chain]} {
      foreach iterm [[$block findInst [lindex $chain end]] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] eq $inst} {
              set continues 1
            }
          }
        }
      }
    }
    if {!$continues && [llength $chain]} {
      set length 0.0
      set last ""
      foreach member $chain {
        set location [[$block findInst $member] getLocation]
        if {$last ne ""} {
          set length [expr {$length + (abs([lindex $location 0] - [lindex $last 0]) \
            + abs([lindex $location 1] - [lindex $last 1])) / double($dbu)}]
        }
        set last $location
      }
      if {$length / ([llength $chain] - 1) < $spacing} {
        lappend chains $chain
      }
      set chain {}
    }
    if {$inst ne "NULL"} {
      lappend chain $name
    }
  }
  return $chains
}

# Remove every buffer of each packed chain but its last, which keeps driving the
# chain's load, and return the number removed. Removing whole chains after the
# tree in a trial left weak gates driving the chains' loads, and took the worst
# setup slack from -0.70 to -2.57 ns. The names are always listed, since
# remove_buffers without them strips every buffer in the design.
proc remove_packed_buffer_chains {{spacing 25.0}} {
  set removed {}
  foreach chain [packed_buffer_chains $spacing] {
    lappend removed {*}[lrange $chain 0 end-1]
  }
  puts "chains: [llength $removed] repair buffers of packed chains removed"
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  return [llength $removed]
}
