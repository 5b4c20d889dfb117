# Top level azc_top, release 1.1

# Release 1.1 is a functional ECO on the routed top of release 1.0, which the
# settings of that level rebuild. Synthesis of the patched RTL gives the netlist
# that the patch must equal.
include $(PROJECT_DIR)/flow/azc_top/config.mk

export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_DIR)/build/azc_top_eco/src/rtl/*.sv))
export ECO_BASE        = $(PROJECT_DIR)/build/azc_top/final.odb
export ECO_BASE_SPEF   = $(PROJECT_DIR)/build/azc_top/final.spef
export ECO_PATCH       = $(PROJECT_DIR)/eco/netlist_patch.tcl
export ECO_SYNTH_BASE  = $(PROJECT_DIR)/build/azc_top/1_synth.v
# Antenna areas of the partition's pins, which the 1.0 abstract leaves out
export ECO_PIN_ANTENNA = $(PART_DIR)/azc_part_antenna.lef
