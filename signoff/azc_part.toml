# Partition azc_part
include = ["signoff/azc_part.limits.toml", "signoff/azc_part_checks.toml"]
design = "designs/azc_part.json"

[files]
synth = "build/azc_part/1_synth.v"
odb = "build/azc_part/final.odb"
gds = "build/azc_part/final.gds"
