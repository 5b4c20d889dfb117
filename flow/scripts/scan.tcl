# Scan flop swap

source $::env(SCRIPTS)/load.tcl
load_stage

# Swap every flop for its scan twin before the grid, since scan_replace crashes on
# IHP once the grid is built. The chains are stitched after placement.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
report_dft_config
scan_replace

# Count flops by kind
set scan 0
set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master]} {
    incr scan
  } elseif {[regexp {^sg13g2_dfr} $master]} {
    incr plain
  }
}
stage_result "$scan scan flops, $plain flops left without scan, $::env(SCAN_CHAINS) chains planned"
save_stage
