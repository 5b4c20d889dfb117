# Partition clock tree

source $::env(SCRIPTS)/load.tcl
load_stage
estimate_parasitics -placement

# Build the tree from the east-edge clock pin
# Leaves take at most eight sinks, the kit's fanout limit, which binds clock nets too.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none
repair_clock_nets
detailed_placement
check_placement

source $::env(SCRIPTS)/cts_repair.tcl
save_stage
