# Slack through the nets of an ECO

set ::clock_tree_built 1
source $::env(SCRIPTS)/load.tcl
load_stage
read_corner_parasitics $::env(SPEF)

# Print the worst setup and hold slack of the paths through each net, over
# every path group, or a dash where the net does not exist or no path passes it
foreach name $::env(NETS) {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "slack: $name - -"
    continue
  }
  set slack {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through $net -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
      lappend slack -
    } else {
      lappend slack [format %.3f [get_property $path slack]]
    }
  }
  puts "slack: $name [join $slack]"
}
