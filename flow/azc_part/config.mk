# Partition azc_part

export DESIGN_NAME     = azc_part
export DESIGN_NICKNAME = azc_part
export PLATFORM        = ihp-sg13g2

# Threads of every stage, fixed so that a run repeats exactly
THREADS = 4

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/azc_part*.sv)) \
                       $(PROJECT_DIR)/rtl/azc_sram_512x64.sv $(PROJECT_DIR)/rtl/azc_sram_64x64.sv
export SDC_FILE      = $(PROJECT_DIR)/flow/constraints/azc_part_flow.sdc

# SRAM views
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS  = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export CORNERS              = slow fast

# Synthesis
# Map at the slow corner, where the period is judged.
export LIB_FILES              = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Floorplan
export DIE_WIDTH           = 1610
export CORE_MARGIN         = 4.8
export TARGET_UTILIZATION  = 52
export CORE_ROWS           = 141
export UTILIZATION_TOLERANCE = 1
export MACRO_HALO          = 10
export REMOVE_ABC_BUFFERS  = 1
export PIN_LAYER_HOR       = Metal3
export PIN_LAYER_VER       = Metal2
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal1

# Scan
export SCAN_CHAINS = 2

# Power grid
export PDN_TCL        = $(PROJECT_DIR)/flow/scripts/pdn_azc_part.tcl
export SUPPLY_PIN_LAYER = TopMetal1

# Placement
export PLACE_DENSITY      = 0.62
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN  = 0.03
export REPAIR_SETUP_ARGS  = -repair_tns 100
# Spare groups at every other point of a square lattice
export SPARE_PITCH = 74
export SPARE_CELLS = sg13g2_and2_1 sg13g2_mux2_1 sg13g2_nor2b_1 sg13g2_or2_1 sg13g2_or3_1 sg13g2_inv_1 \
                     sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_buf_2 sg13g2_dfrbp_1

# Scan stitching
export SCAN_CHAIN_PORTS = clk 0,1
export SCAN_BAND        = 40

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST     = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF     = sg13g2_buf_16

# Routing
export LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2
export DECAP_CELLS       =
export GDS_INPUTS        = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export HOLD_DELAY_CELL   = sg13g2_dlygate4sd3_1

# Repair on the routed level
export ECO_DESIGN_MARGIN = 30
# Capacitance is repaired on placement estimates, which read weight table 0's
# A_DOUT[21] at 40.0 fF where the routed extraction gave 59.8 fF and sign-off
# 66.5 fF at the slow corner, over the macro's 64 fF. 1.5 times the estimate
# and the slow corner's 1.12 need a margin of 41%.
export ECO_CAP_MARGIN    = 45
export ECO_MAX_WIRE_LENGTH = 300
export ECO_BUFFER_MARGIN = 0.0
export ECO_SETUP_MARGIN  = 0.45
export ECO_HOLD_MARGIN   = 0.08
# Corner extraction: the slow and fast corners read the extraction with its
# capacitance scaled, as the top does
export RC_CORNER_SCALE   = slow 1.12 fast 0.88
# Port whose clock-to-output arc the views are checked on (make view-arcs)
export VIEW_ARC_PORT     = psum_valid
# Antenna diodes at every gate that the router reads above 90% of the limit.
# The router read two of the kit deck's ratios 2% low, and the margin is five
# times that.
export ANTENNA_MARGIN    = 10
