# Synthesis netlist with a functional ECO's patch

# The patched netlist stands for the synthesis of the changed RTL. Synthesis of
# that RTL again merges equal registers of unchanged units under other names,
# so it cannot be compared register by register with a layout that keeps them.
source $::env(SCRIPTS)/load.tcl
read_lefs
read_libraries
read_verilog $::env(INPUT)
link_design $::env(DESIGN_NAME)

# Apply the patch
source $::env(SCRIPTS)/eco_patch.tcl
source $::env(ECO_PATCH)
write_verilog $::env(OUTPUT)
stage_result "patched netlist, [dict size $::added] cells added, [dict size $::touched] nets touched"
