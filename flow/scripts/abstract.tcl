# Abstract view

source $::env(SCRIPTS)/load.tcl
read_db $::env(INPUT)

# Block every layer that the partition uses, up to its supply pin layer
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
stage_result "abstract written"
