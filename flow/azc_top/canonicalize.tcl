# Partition black box

# Drop the parameters that the front end copies onto the black-box partition
# instances, which the netlist readers of the later stages do not accept.
setparam -unset LANES -unset k t:azc_part
