# Partition azc_part, release 1.2

# Release 1.2 repairs antennas on the routed partition of release 1.0, which
# the settings of that level rebuild. The netlist and every other instance stay
# as they are.
include $(PROJECT_DIR)/flow/azc_part/config.mk

export ECO_BASE      = $(PROJECT_DIR)/build/azc_part/final.odb
export ECO_BASE_SPEF = $(PROJECT_DIR)/build/azc_part/final.spef

# The router leaves out the cells' Metal1 pin area and read the two nets that
# the kit's deck flags in release 1.0 about 2% low (197.2 for 201.0, 198.7 for
# 202.6), so nets are repaired down to 90% of the limit.
export ECO_ANTENNA_MARGIN = 10
