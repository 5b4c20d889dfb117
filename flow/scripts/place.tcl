# Global placement, design repair and legalization

source $::env(SCRIPTS)/load.tcl
load_stage

# Add the spare groups and hold them through global placement, so that the
# placer builds the logic around them. Added after global placement, they
# pushed the partition's cells aside in legalization, and setup before repair
# fell from +0.359 to +0.255 ns.
source $::env(SCRIPTS)/spares.tcl
create_spare_cells

# Hold the output port stage's flops beside their pins
set port_flops {}
if {[info exists ::env(PORT_STAGE)] && $::env(PORT_STAGE) ne ""} {
  source $::env(SCRIPTS)/port_stage.tcl
  set port_flops [place_beside_pins {*}$::env(PORT_STAGE)]
}

# Place
global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# A level that sets PLACE_MAX_WIRE_LENGTH also splits its long wires here. The
# top's placement left a single-strength xnor2 of the complex unit driving a
# 420 um wire (76 fF, 0.85 ns) that no size of the cell could repair.
set wire_limit {}
if {[info exists ::env(PLACE_MAX_WIRE_LENGTH)] && $::env(PLACE_MAX_WIRE_LENGTH) ne ""} {
  set wire_limit [list -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH)]
}
repair_design {*}$wire_limit
remove_fillers
detailed_placement
check_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {$inst in $port_flops || [string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
stage_result [format "placed, worst setup slack %.3f ns before timing repair" $worst]
save_stage
