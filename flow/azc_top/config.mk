# Top level azc_top

export DESIGN_NAME     = azc_top
export DESIGN_NICKNAME = azc_top
export PLATFORM        = ihp-sg13g2

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE      = $(PROJECT_DIR)/flow/constraints/azc_top_func.sdc

# Partition and SRAM views
PART_DIR    = $(PROJECT_DIR)/build/azc_part
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS  = RM_IHPSG13_1P_256x32_c2_bm_bist
export PARTITION            = azc_part
export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef) $(PART_DIR)/azc_part.lef
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib) $(PART_DIR)/azc_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib) $(PART_DIR)/azc_part_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib) $(PART_DIR)/azc_part_typ.lib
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
export WEST_MARGIN         = 30
export SOUTH_MARGIN        = 60
export NORTH_MARGIN        = 34
export TAP_BAND            = 30
export COLUMN_WIDTH        = 460
export REGISTER_FILE_HEIGHT = 300
export COLUMN_UTILIZATION = 55
export OUTPUT_REGION_HEIGHT = 500
export OUTPUT_REGION_OFFSET = 60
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
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN  = 0.03
export REPAIR_SETUP_ARGS  = -repair_tns 100 -max_passes 20
