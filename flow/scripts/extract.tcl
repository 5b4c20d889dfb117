# Parasitics of a routed level

# Extract in a session of its own, since extraction drops the router's patches
# from the database that it reads.
read_liberty [lindex $::env(SLOW_LIB_FILES) 0]
read_db $::env(INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: $::env(SPEF) written"
