# Top level azc_top

export DESIGN_NAME     = azc_top
export DESIGN_NICKNAME = azc_top
export PLATFORM        = ihp-sg13g2

# Threads of every stage, fixed so that a run repeats exactly
THREADS = 8

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE      = $(PROJECT_DIR)/flow/constraints/azc_top_flow.sdc

# Partition and SRAM views
# The stages up to timing repair read the placed partition's views from early/,
# and the clock tree and later stages the routed partition's hand-off views.
PART_DIR    = $(PROJECT_DIR)/build/azc_part
PART_EARLY  = $(PART_DIR)/early
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS  = RM_IHPSG13_1P_256x32_c2_bm_bist
export PARTITION            = azc_part
export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef) $(PART_EARLY)/azc_part.lef
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib) $(PART_EARLY)/azc_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib) $(PART_EARLY)/azc_part_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib) $(PART_EARLY)/azc_part_typ.lib
LATE_VIEWS = $(subst $(PART_EARLY)/,$(PART_DIR)/,$(1))
# The partition's SRAM wrappers are read too, so their macros must be known.
SYNTH_SRAM_CELLS = $(SRAM_CELLS) RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LIBS      = $(foreach cell,$(SYNTH_SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export CORNERS              = slow fast

# Synthesis
# The partition is hardened on its own and stays a black box here.
export LIB_FILES              = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = azc_part
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/azc_top/canonicalize.tcl
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Floorplan
export PARTITION_CHANNEL   = 25
export WEST_MARGIN         = 40
export SOUTH_MARGIN        = 60
export NORTH_MARGIN        = 34
export TAP_BAND            = 30
export COLUMN_WIDTH        = 460
export COLUMN_UTILIZATION = 45
# The outline of release 1.x, which the column's cells set at 45% in release 1.0.
# The cells of release 2.0 would widen it by 0.96 um.
export DIE_WIDTH           = 2337.68
export MACRO_HALO          = 10
export REMOVE_ABC_BUFFERS  = 1
export PIN_LAYER_HOR       = Metal3
export PIN_LAYER_VER       = Metal2
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal2

# Scan
export SCAN_CHAINS = 4

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn_azc_top.tcl

# Placement
export PLACE_DENSITY      = 0.55
export PLACE_MAX_WIRE_LENGTH = 200
# Cells and pins of the output port stage, and the width of its block in flops
export PORT_STAGE         = u_outbuf/u_port/* out_* 4
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN  = 0.03
export REPAIR_SETUP_ARGS  = -repair_tns 100
# Spare groups at every other point of a square lattice
export SPARE_PITCH = 81
# One more group beside each partition's in_valid and in_ready clamps, which
# are fixed in the west margin where the lattice does not reach
export SPARE_NEAR  = g_iso*u_in_*
export SPARE_CELLS = sg13g2_and2_1 sg13g2_mux2_1 sg13g2_nor2b_1 sg13g2_or2_1 sg13g2_or3_1 sg13g2_inv_1 \
                     sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_buf_2 sg13g2_dfrbp_1

# Scan stitching
# The partitions' chains pass the clamps on scan_in[7:0] and scan_out[7:0].
export SCAN_CHAIN_PORTS = clk 8,9,10 pclk 11
export SCAN_BAND        = 40
# Shorten only the scan enable tree at stitching, and leave the solver's setup
# misses to the repair on the built tree.
export STITCH_SETUP_MARGIN = -1.0

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST     = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF     = sg13g2_buf_16
export TRUNK_BUF        = sg13g2_buf_16
export TRUNK_PITCH      = 350
export TRUNK_DELAY_CELL = sg13g2_dlygate4sd3_1
# Leaves up to this many ns early keep their clock where their registers launch
# paths with less slack than the delay would take
export LEAF_DELAY_GUARD = 0.25
# Bound the setup repair on the tree, since the solver's misses need the RTL fix.
export CTS_REPAIR_SETUP_ARGS = -repair_tns 50 -max_passes 10

# Routing
# Metal4 and TopMetal1 are left whole: the column needs their vertical tracks,
# and at 7.2 um a gcell holds only three TopMetal1 tracks, so any derating
# there removes one of them.
export LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0 Metal5 0.15 TopMetal1 0 TopMetal2 0.15
export GROUTE_TCL        = $(PROJECT_DIR)/flow/scripts/groute_azc_top.tcl
export ROUTE_TCL         = $(PROJECT_DIR)/flow/scripts/route_azc_top.tcl
# The detailed router stops after its four multithreaded passes. The later passes
# ran on one thread for 15 minutes each and took the violations left beside the
# table SRAM only from 72 to 61.
export ROUTE_END_ITER    = 3
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2
export DECAP_CELLS       =
export HOLD_DELAY_CELL   = sg13g2_dlygate4sd3_1

# Repair on the routed level
export ECO_DESIGN_MARGIN = 30
# The ports are buffered and wires over 300 um split at global route, before the
# first detailed route, so the ECO does neither.
export GROUTE_MAX_WIRE_LENGTH = 300
export ECO_MAX_WIRE_LENGTH =
export ECO_BUFFER_PORTS  = 0
# The routes after the repair, the antenna diodes' among them, took up to
# 0.22 ns from a solver path that the repair had left at +0.159 ns, so the
# sizing aims 0.35 ns above the period.
export ECO_SETUP_MARGIN  = 0.35
# Useful skew: three buffers in series ahead of the clock pins of the complex
# unit's stage-2 k2 and k3 registers, which the tree clocks early and whose inputs
# come through the multipliers (flow/scripts/useful_skew.tcl). On the layout of
# run backend-4, three buf_1 took the ECO's end from -0.363 to -0.166 ns, but the
# last one broke the clock slew limit (186 ps at the typical corner); with a buf_4
# there the ECO ended at -0.284 ns. A buf_2 drives the registers. The skew is
# bounded: with three buf_1, the flat skew over every register was 0.606 ns of
# the 0.7 ns allowed.
export ECO_SKEW_PINS     = u_solver/u_cmac/stage2_k2*/CLK u_solver/u_cmac/stage2_k3*/CLK
export ECO_SKEW_BUFFERS  = 3
export ECO_SKEW_CELL     = sg13g2_buf_1
export ECO_SKEW_LAST_CELL = sg13g2_buf_2
# Clock one tree level earlier the swap registers that start the worst multiplier
# paths and the solver's busy register that starts the worst paths into the
# unit's data operands
export ECO_EARLY_PINS    = u_solver/u_cmac/stage1_swap*/CLK u_solver/busy*/CLK
export RC_CORNER_SCALE   = slow 1.12 fast 0.88
# Port whose clock-to-output arc the views are checked on (make view-arcs)
export VIEW_ARC_PORT     = out_valid
# 0.08 left a table SRAM data input 4 ps short at sign-off in run backend-4, and
# 0.12 gave +0.062 ns with 243 hold buffers
export ECO_HOLD_MARGIN   = 0.10
# Antenna diodes at every gate that the router reads above 90% of the limit.
# The router read two of the kit deck's ratios 2% low, and the margin is five
# times that.
export ANTENNA_MARGIN    = 10
# The partition's pins count with the areas of the partition's own layout
export PIN_ANTENNA       = $(PART_DIR)/azc_part_antenna.lef
# Setup is repaired by sizing alone: after the sizing, buffering to a 0.05 ns margin
# ended at -0.120 ns in the repair but -0.225 ns once routed, where sizing alone
# kept its -0.166 ns.
export ECO_BUFFER_MARGIN =
# The ECO routes its changed nets in the four fast passes only
export ECO_ROUTE_END_ITER = 3
export GDS_INPUTS        = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
                           $(PART_DIR)/final.gds
