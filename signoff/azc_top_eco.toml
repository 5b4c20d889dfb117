# Top level azc_top, release 1.2
# A functional ECO and antenna diodes on the routed top of release 1.0, with the
# partition of release 1.2, judged against the same limits
name = "azc_top-eco"
include = ["signoff/azc_top.limits.toml", "signoff/azc_top_checks.toml"]
design = "eco/design.json"

[files]
synth = "build/azc_top_eco/1_synth.v"
odb = "build/azc_top_eco/final.odb"
gds = "build/azc_top_eco/final.gds"

# Hardened partition of release 1.2, its abstract with the pins' antenna areas
[[macro]]
name = "azc_part"
lef = "build/azc_part_eco/azc_part_antenna.lef"
gds = "build/azc_part_eco/final.gds"
lib = { slow = "build/azc_part_eco/azc_part_slow.lib", fast = "build/azc_part_eco/azc_part_fast.lib", typical = "build/azc_part_eco/azc_part_typ.lib" }
report = "build/signoff/azc_part_eco/report.json"

# Layout of release 1.0 outside the patch and the diodes
[frozen]
start = "build/azc_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Size of the patch
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
