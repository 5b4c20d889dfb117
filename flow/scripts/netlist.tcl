# Netlist of a level

source $::env(SCRIPTS)/load.tcl
read_lefs
read_db $::env(INPUT)

# Leave out fill, which has no function
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $::env(OUTPUT)
stage_result "netlist written"
