# Top level azc_top
include = "signoff/azc_top.limits.toml"
design = "design.json"

[files]
synth = "build/azc_top/1_synth.v"
odb = "build/azc_top/final.odb"
gds = "build/azc_top/final.gds"

# Table SRAM, and the partition's tile banks and weight tables
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Hardened partition, placed four times
[[macro]]
name = "azc_part"
lef = "build/azc_part/azc_part.lef"
gds = "build/azc_part/final.gds"
lib = { slow = "build/azc_part/azc_part_slow.lib", fast = "build/azc_part/azc_part_fast.lib", typical = "build/azc_part/azc_part_typ.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/azc_top_func.sdc"]

[[mode]]
name = "func_off"
sdc = ["flow/constraints/azc_top_func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/azc_top_shift.sdc"]

# Scan chains of the top, stitched by location after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The three clk chains and the pclk chain are stitched after placement, so the synthesized netlist leaves the scan inputs of its flops open and ties scan_out[11:8] low."

# Workload for power: the sustained run, while the engine is busy
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
# Supply taps of the top, three on each of the north and south edges a rail
sources.VSS = [["TopMetal2", 291.69, 8.00], ["TopMetal2", 834.92, 8.00], ["TopMetal2", 1378.15, 8.00], ["TopMetal2", 291.69, 2346.28], ["TopMetal2", 834.92, 2346.28], ["TopMetal2", 1378.15, 2346.28]]
sources.VDD_SW = [["TopMetal2", 291.69, 20.00], ["TopMetal2", 834.92, 20.00], ["TopMetal2", 1378.15, 20.00], ["TopMetal2", 291.69, 2358.28], ["TopMetal2", 834.92, 2358.28], ["TopMetal2", 1378.15, 2358.28]]
sources.VDD = [["TopMetal2", 1773.83, 8.00], ["TopMetal2", 1981.76, 8.00], ["TopMetal2", 2189.69, 8.00], ["TopMetal2", 1773.83, 2358.28], ["TopMetal2", 1981.76, 2358.28], ["TopMetal2", 2189.69, 2358.28]]

# Coverage points that no input reaches
[[coverage.exclude]]
module = "azc_part_psum"
text = ["assign round_i = "]
reason = "The I sum of four taps lies within 2^33 - 2^17 + 512 of zero for any 16-bit samples and weights, so it never needs saturation. Only Q reaches 2^33."

[[coverage.exclude]]
module = "azc_snapshot"
text = ["end else if (|upset) begin"]
reason = "The snapshot copies have no injection input and are always written together, so they disagree only after a physical upset."
