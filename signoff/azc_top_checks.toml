# Checks of azc_top

# Table SRAM, and the partition's tile banks and weight tables
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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
# Supply taps of the top, three on each of the north and south edges a rail, as the
# power grid stage records them in build/azc_top/power_taps.txt
sources.VSS = [["TopMetal2", 834.92, 8.00], ["TopMetal2", 1831.80, 8.00], ["TopMetal2", 2155.72, 8.00], ["TopMetal2", 834.92, 2346.28], ["TopMetal2", 1831.80, 2346.28], ["TopMetal2", 2155.72, 2346.28]]
sources.VDD_SW = [["TopMetal2", 291.69, 20.00], ["TopMetal2", 834.92, 20.00], ["TopMetal2", 1378.15, 20.00], ["TopMetal2", 291.69, 2358.28], ["TopMetal2", 834.92, 2358.28], ["TopMetal2", 1378.15, 2358.28]]
sources.VDD = [["TopMetal2", 1777.83, 20.00], ["TopMetal2", 1993.76, 20.00], ["TopMetal2", 2209.69, 20.00], ["TopMetal2", 1777.83, 2358.28], ["TopMetal2", 1993.76, 2358.28], ["TopMetal2", 2209.69, 2358.28]]

# Coverage points that no input reaches
[[coverage.exclude]]
module = "azc_part_psum"
text = ["assign round_i = "]
reason = "The I sum of four taps lies within 2^33 - 2^17 + 512 of zero for any 16-bit samples and weights, so it never needs saturation. Only Q reaches 2^33."

[[coverage.exclude]]
module = "azc_snapshot"
text = ["end else if (|upset) begin"]
reason = "The snapshot copies have no injection input and are always written together, so they disagree only after a physical upset."

# Reset release
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_rstgen.u_sync.meta", "u_clk_rstgen.u_sync.q"]
reason = "azc_rstgen: rst_n clears both flip-flops of the clk reset synchronizer asynchronously, and the clk domain is released two clk edges later by its second stage."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_rstgen.u_sync.meta", "u_pclk_rstgen.u_sync.q"]
reason = "azc_rstgen: presetn clears both flip-flops of the pclk reset synchronizer asynchronously, and the pclk domain is released two pclk edges later by its second stage."

# Power request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["pwr_iso_req"]
to = ["u_pwrctl.u_req_sync.meta"]
reason = "azc_pwrctl: the asynchronous power request level enters clk only through the two-stage u_req_sync, preset to 1 so that the array stays isolated out of reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_pwrctl.array_reset"]
to = ["u_pwrctl.u_ack_sync.meta"]
reason = "azc_pwrctl: the ISOLATED state flag (isolated, a clk register) reaches pwr_iso_ack and STATUS only through the two-stage pclk synchronizer u_ack_sync."

# Status levels into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_seq.running", "u_table.clk_ready", "u_snapshot.snap_upset", "u_snapshot.geom_error"]
to = ["u_regfile.u_running_sync.meta", "u_regfile.u_clk_ready_sync.meta", "u_regfile.u_snap_upset_sync.meta", "u_regfile.u_geom_error_sync.meta"]
reason = "azc_regfile: RUNNING, the clk-ready flag, SNAP_UPSET and GEOM_ERROR are single-bit clk register levels, each read in pclk only through its own two-stage synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot.cycles_toggle"]
to = ["u_regfile.u_cycles_sync.meta"]
reason = "azc_snapshot and azc_regfile: the publish toggle of the solver cycle count crosses to pclk through the two-stage u_cycles_sync, whose output qualifies the count."

# Request and acknowledge of the START and STOP handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot.request", "u_snapshot.ack"]
to = ["u_snapshot.u_request_sync.meta", "u_snapshot.u_ack_sync.meta"]
reason = "azc_snapshot: four-phase handshake; the pclk request and the clk acknowledge are registers, each sampled only by a two-stage synchronizer of the other clock."

# Request and acknowledge of the table access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_table.request", "u_table.ack"]
to = ["u_table.u_request_sync.meta", "u_table.u_ack_sync.meta"]
reason = "azc_table: four-phase handshake; the pclk request and the clk acknowledge are registers, each sampled only by a two-stage synchronizer of the other clock."

# Data held under the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_table.held_write", "u_table.held_addr", "u_table.held_wdata"]
to = ["u_table.sram_write", "u_table.sram_address", "u_table.sram_wdata"]
reason = "azc_table: the access is loaded on pclk in the cycle that raises the request, or while it is low, and only a new APB access changes it, which BUSY and the acknowledge hold off until the handshake is idle. The clk side loads it in C_IDLE only when the synchronized request (u_request_sync) is high."

[[crossing]]
scheme = "qualified"
from = ["u_table.held_rdata"]
to = ["u_regfile.apb_prdata"]
reason = "azc_table and azc_regfile: the read word is captured in clk one cycle before ack rises and is not written again until the next request. apb_prdata takes it only on table_complete, which needs the synchronized acknowledge (u_table.u_ack_sync), or gives zero when the synchronized clk-ready flag is low."

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.held_start", "u_snapshot.held_stop"]
to = ["u_snapshot.cstate", "u_snapshot.engine_stop"]
reason = "azc_snapshot: the START and STOP bits are loaded on pclk only while the request and the synchronized acknowledge are low, and the clk side reads them in C_IDLE only when the synchronized request (u_request_sync) is high."

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_period.copy*", "u_regfile.u_loading.copy*", "u_regfile.u_delay0.copy*", "u_regfile.u_bin_step.copy*", "u_regfile.u_block_step.copy*", "u_regfile.u_pulse_len.copy*", "u_regfile.u_block_tiles.copy*"]
to = ["u_snapshot.u_period.copy*", "u_snapshot.u_loading.copy*", "u_snapshot.u_delay0.copy*", "u_snapshot.u_bin_step.copy*", "u_snapshot.u_block_step.copy*", "u_snapshot.u_pulse_len.copy*", "u_snapshot.u_block_tiles.copy*"]
reason = "azc_snapshot and azc_regfile: the voted configuration is written into the snapshot only by capture, in C_WAIT_SOLVER, which the clk side enters from the synchronized START request (u_request_sync). A configuration write gets PSLVERR while BUSY is high, from the pending command until the synchronized acknowledge falls, so the registers hold still across the capture. The scrub reloads the same vote, and INJECT changes only copy 2 of LOADING, which the vote masks."

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.cycles_held"]
to = ["u_regfile.solver_cycles"]
reason = "azc_snapshot and azc_regfile: the count is published with a toggle and then held for 16 clk cycles. SOLVER_CYCLES loads it only when the synchronized toggle (u_regfile.u_cycles_sync) differs from the last one seen."
