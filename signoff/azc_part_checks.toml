# Checks of azc_part

# Tile banks and weight tables
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's table SRAM, which the bench around the partition needs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/azc_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/azc_part_shift.sdc"]

# Test mode port without a load inside the partition
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The partition has no clock gate and no reset synchronizer, since the top passes its reset straight through in test mode, so test_mode stays unread. The port is kept so that the partition's interface matches the top's scan wiring."

# Scan chains, stitched by location after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The two scan chains are stitched after placement, so the synthesized netlist leaves the scan inputs of its flops open and ties scan_out low."

# Port budgets, derived from the top's: the top's port budget or register
# placement plus the top's cells and wire up to the partition pin
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["seq_*", "wt_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["psum_*", "tile_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Coverage points that no input reaches
[[coverage.exclude]]
module = "azc_part_psum"
text = ["assign round_i = "]
reason = "The I sum of four taps lies within 2^33 - 2^17 + 512 of zero for any 16-bit samples and weights, so it never needs saturation. Only Q reaches 2^33."

# Test ports that the partition does not read
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The partition has no clock gate and its reset arrives already bypassed by the top's reset wrapper, so test mode needs nothing inside it. The port is kept so that the partition's scan interface matches the top's wiring and LEF."
