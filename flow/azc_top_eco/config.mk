# Top level azc_top, release 1.2

# Release 1.2 is a functional ECO and antenna repair on the routed top of
# release 1.0, which the settings of that level rebuild, with the partition of
# release 1.2. Synthesis of the patched RTL gives the netlist that the patch
# must equal.
include $(PROJECT_DIR)/flow/azc_top/config.mk

export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_DIR)/build/azc_top_eco/src/rtl/*.sv))
export ECO_BASE        = $(PROJECT_DIR)/build/azc_top/final.odb
export ECO_BASE_SPEF   = $(PROJECT_DIR)/build/azc_top/final.spef
export ECO_PATCH       = $(PROJECT_DIR)/eco/netlist_patch.tcl
export ECO_SYNTH_BASE  = $(PROJECT_DIR)/build/azc_top/1_synth.v

# Routed views of the partition of release 1.2, in place of those of 1.0
PART_EARLY = $(PROJECT_DIR)/build/azc_part/early
PART_DIR   = $(PROJECT_DIR)/build/azc_part_eco

# Antenna areas of the partition's pins, which the abstract leaves out
export ECO_PIN_ANTENNA = $(PART_DIR)/azc_part_antenna.lef

# Antenna repair with the partition's margin
export ECO_ANTENNA_MARGIN = 10
