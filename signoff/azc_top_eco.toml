# Top level azc_top, release 1.1
# A functional ECO on the routed top of release 1.0, judged against the same limits
name = "azc_top-eco"
include = ["signoff/azc_top.limits.toml", "signoff/azc_top_checks.toml"]
design = "eco/design.json"

[files]
synth = "build/azc_top_eco/1_synth.v"
odb = "build/azc_top_eco/final.odb"
gds = "build/azc_top_eco/final.gds"

# Hardened partition of release 1.0, its abstract with the pins' antenna areas
[[macro]]
name = "azc_part"
lef = "build/azc_part/azc_part_antenna.lef"
gds = "build/azc_part/final.gds"
lib = { slow = "build/azc_part/azc_part_slow.lib", fast = "build/azc_part/azc_part_fast.lib", typical = "build/azc_part/azc_part_typ.lib" }

# Layout of release 1.0 outside the patch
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
