# Partition power grid

source $::env(SCRIPTS)/load.tcl
load_stage

# Supplies
# The partition's own nets are VDD and VSS. The top joins its VDD pins to VDD_SW.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows, horizontal Metal5 straps and vertical TopMetal1 straps, which are the supply pins
# The rails reach Metal5 through narrow Metal4 straps under the TopMetal1 straps, since
# pdngen does not pass via stacks from the rails to TopMetal1 through Metal5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.0 -spacing 9.0 -pitch 75.6 -offset 22.0
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 2.0 -pitch 50.4 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs
# Their supply pins run upright on Metal4, VDD! in the lower 38.8 um and VDDARRAY! above
# 45.5 um of the macro. Straps at a pitch of 15 um cross both parts of every SRAM,
# the 18.9 um of VDDARRAY! on the 64x64 too.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 5.5 -pitch 15.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Count the supply pins
set pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [[$bterm getNet] getName]
  if {$net in {VDD VSS}} {
    foreach bpin [$bterm getBPins] {
      dict incr pins $net [llength [$bpin getBoxes]]
    }
  }
}
stage_result "supply pin shapes [join [lmap {net count} $pins {format "%s %d" $net $count}] {, }] on $::env(SUPPLY_PIN_LAYER)"
save_stage
