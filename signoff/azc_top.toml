# Top level azc_top
include = ["signoff/azc_top.limits.toml", "signoff/azc_top_checks.toml"]
design = "design.json"

[files]
synth = "build/azc_top/1_synth.v"
odb = "build/azc_top/final.odb"
gds = "build/azc_top/final.gds"

# Hardened partition, placed four times, its abstract with the pins' antenna areas
[[macro]]
name = "azc_part"
lef = "build/azc_part/azc_part_antenna.lef"
gds = "build/azc_part/final.gds"
lib = { slow = "build/azc_part/azc_part_slow.lib", fast = "build/azc_part/azc_part_fast.lib", typical = "build/azc_part/azc_part_typ.lib" }
report = "build/signoff/azc_part/report.json"
