# Timing view of one corner

# Load only this corner, since with several loaded every view gets the slow
# corner's clock-to-output. Leave out the driving cell, which would be counted
# into every arc.
set ::timing_model_view 1
set routed [expr {![info exists ::env(VIEW_ROUTED)] || $::env(VIEW_ROUTED)}]
set ::clock_tree_built $routed
source $::env(SCRIPTS)/load.tcl
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $::env(INPUT)
read_constraints

# Extract the routed level at this corner's scale, estimate a placed one
if {$routed} {
  read_corner_parasitics [regsub {\.odb$} $::env(INPUT) .spef]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(OUTPUT)
report_clock_latency
stage_result "timing view at the $corner corner"
