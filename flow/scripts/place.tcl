# Global placement, design repair and legalization

source $::env(SCRIPTS)/load.tcl
load_stage

# Place
global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
remove_fillers
detailed_placement
check_placement

estimate_parasitics -placement
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
stage_result [format "placed, worst setup slack %.3f ns before timing repair" $worst]
save_stage
