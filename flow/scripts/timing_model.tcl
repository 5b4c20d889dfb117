# Timing view of one corner

# Load only this corner, since with several loaded every view gets the slow
# corner's clock-to-output. Leave out the driving cell, which would be counted
# into every arc.
set ::timing_model_view 1
source $::env(SCRIPTS)/load.tcl
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $::env(INPUT)
read_constraints
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(OUTPUT)
stage_result "timing view at the $corner corner"
