# Partition azc_part, release 1.2
# Antenna diodes added to the routed partition of release 1.0, judged against
# the same limits
name = "azc_part-eco"
include = ["signoff/azc_part.limits.toml", "signoff/azc_part_checks.toml"]
design = "designs/azc_part.json"

[files]
synth = "build/azc_part/1_synth.v"
odb = "build/azc_part_eco/final.odb"
gds = "build/azc_part_eco/final.gds"

# Layout of release 1.0 outside the diodes
[frozen]
start = "build/azc_part/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]

# Size of the repair
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
