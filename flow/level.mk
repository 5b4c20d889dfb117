# Stages of one level

PROJECT_DIR ?= $(abspath .)
FLOW_HOME   ?= /opt/orfs/flow
THREADS     ?= 4
PYTHON_EXE  ?= python3

export PROJECT_DIR PYTHON_EXE FLOW_HOME
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
include $(PROJECT_DIR)/flow/$(LEVEL)/config.mk

export TECH_LEF       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF         = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export SCRIPTS        = $(PROJECT_DIR)/flow/scripts
export OUT            = $(PROJECT_DIR)/build/$(LEVEL)
export REPORTS        = $(OUT)/reports
WORK                  = $(PROJECT_DIR)/build/flow/$(LEVEL)
LOGS                  = $(OUT)/logs
HASH                  = $(PROJECT_DIR)/flow/stage_hash.sh
OPENROAD              = openroad -exit -no_init -threads $(THREADS)
SDC_FILES             = $(wildcard $(PROJECT_DIR)/flow/constraints/$(DESIGN_NAME)_*)
LIBERTY               = $(SLOW_LIB_FILES) $(FAST_LIB_FILES)

# Views of the stages from scan stitching on, which a level may take from
# another source than its placement (the top reads the routed partition's)
LATE_VIEWS           ?= $(1)
LATE_SLOW_LIB_FILES   = $(call LATE_VIEWS,$(SLOW_LIB_FILES))
LATE_FAST_LIB_FILES   = $(call LATE_VIEWS,$(FAST_LIB_FILES))
LATE_TYP_LIB_FILES    = $(call LATE_VIEWS,$(TYP_LIB_FILES))
LATE_LIBERTY          = $(LATE_SLOW_LIB_FILES) $(LATE_FAST_LIB_FILES)
LATE_ENV              = SLOW_LIB_FILES="$(LATE_SLOW_LIB_FILES)" FAST_LIB_FILES="$(LATE_FAST_LIB_FILES)" \
  TYP_LIB_FILES="$(LATE_TYP_LIB_FILES)" ADDITIONAL_LEFS="$(call LATE_VIEWS,$(ADDITIONAL_LEFS))"
COMMON                = $(SCRIPTS)/load.tcl

# Run one openroad stage: script, input, output, environment
define openroad_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== $(LEVEL) $(notdir $(basename $(3)))"
	$(4) INPUT=$(2) OUTPUT=$(3).tmp $(OPENROAD) $(SCRIPTS)/$(1) > $(LOGS)/$(notdir $(basename $(3))).log 2>&1 \
	  || { tail -20 $(LOGS)/$(notdir $(basename $(3))).log; exit 1; }
	@mv $(3).tmp $(3)
	@grep -h "^report:" $(LOGS)/$(notdir $(basename $(3))).log || true
endef

.PHONY: synth floorplan scan pdn place stitch cts groute route eco final gds abstract antenna early FORCE
FORCE:

synth: $(OUT)/1_synth.v $(OUT)/cells.txt
floorplan: $(OUT)/2_floorplan.odb
scan: $(OUT)/3_scan.odb
pdn: $(OUT)/4_pdn.odb
place: $(OUT)/cells.txt $(OUT)/6_repair.odb $(REPORTS)/place.done
stitch: $(OUT)/7_stitch.odb
cts: $(OUT)/8_cts.odb
groute: $(OUT)/9_groute.odb
route: $(OUT)/10_route.odb
eco: $(OUT)/11_eco.odb
final: $(OUT)/final.odb
gds: $(OUT)/final.gds
early: $(OUT)/early/$(DESIGN_NAME).lef $(foreach corner,slow typ fast,$(OUT)/early/$(DESIGN_NAME)_$(corner).lib)
abstract: $(OUT)/$(DESIGN_NAME).lef $(foreach corner,slow typ fast,$(OUT)/$(DESIGN_NAME)_$(corner).lib) $(OUT)/$(DESIGN_NAME).v
antenna: $(OUT)/$(DESIGN_NAME)_antenna.lef

# Synthesis
SYNTH_SETTINGS = $(foreach var,DESIGN_NAME SYNTH_CANONICALIZE_TCL SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE \
  SYNTH_BLACKBOXES ABC_AREA ABC_CLOCK_PERIOD_IN_PS,$(var)=$($(var)))
$(OUT)/hash/synth.sha: FORCE
	@$(HASH) $@ "$(SYNTH_SETTINGS)" $(VERILOG_FILES) $(SDC_FILE) $(LIB_FILES) $(SYNTH_CANONICALIZE_TCL)

$(OUT)/1_synth.v: $(OUT)/hash/synth.sha
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== $(LEVEL) synthesis"
	rm -rf $(WORK)
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) -f Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(LEVEL)/config.mk \
	  WORK_HOME=$(WORK) FLOW_VARIANT=base PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(THREADS) \
	  do-yosys-canonicalize do-yosys > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	cp $(WORK)/reports/ihp-sg13g2/$(DESIGN_NICKNAME)/base/synth_stat.txt $(REPORTS)/synth_stat.txt
	cp $(WORK)/results/ihp-sg13g2/$(DESIGN_NICKNAME)/base/1_2_yosys.v $@

# Cell count per unit at the first synthesis
$(OUT)/hash/cells.sha: $(OUT)/1_synth.v FORCE
	@$(HASH) $@ "" $(OUT)/1_synth.v $(SCRIPTS)/cells.tcl $(wildcard $(PROJECT_DIR)/build/azc_part/1_synth.v)

$(OUT)/cells.txt: $(OUT)/hash/cells.sha
	$(call openroad_stage,cells.tcl,$(OUT)/1_synth.v,$@)

# Floorplan
FLOORPLAN_SETTINGS = $(foreach var,DIE_WIDTH CORE_MARGIN TARGET_UTILIZATION CORE_ROWS MACRO_HALO \
  REMOVE_ABC_BUFFERS PIN_LAYER_HOR PIN_LAYER_VER MIN_ROUTING_LAYER MAX_ROUTING_LAYER PARTITION_CHANNEL \
  WEST_MARGIN SOUTH_MARGIN NORTH_MARGIN COLUMN_WIDTH COLUMN_UTILIZATION TAP_BAND,$(var)=$($(var)))
$(OUT)/hash/floorplan.sha: $(OUT)/1_synth.v $(filter $(PROJECT_DIR)/build/%,$(ADDITIONAL_LEFS) $(LIBERTY)) FORCE
	@$(HASH) $@ "$(FLOORPLAN_SETTINGS)" $(OUT)/1_synth.v $(SCRIPTS)/floorplan_$(LEVEL).tcl $(COMMON) \
	  $(ADDITIONAL_LEFS)

$(OUT)/2_floorplan.odb: $(OUT)/hash/floorplan.sha
	$(call openroad_stage,floorplan_$(LEVEL).tcl,$(OUT)/1_synth.v,$@)

# Scan flop swap
$(OUT)/hash/scan.sha: $(OUT)/2_floorplan.odb FORCE
	@$(HASH) $@ "SCAN_CHAINS=$(SCAN_CHAINS)" $(OUT)/2_floorplan.odb $(SCRIPTS)/scan.tcl $(COMMON)

$(OUT)/3_scan.odb: $(OUT)/hash/scan.sha
	$(call openroad_stage,scan.tcl,$(OUT)/2_floorplan.odb,$@)

# Power grid
$(OUT)/hash/pdn.sha: $(OUT)/3_scan.odb FORCE
	@$(HASH) $@ "" $(OUT)/3_scan.odb $(PDN_TCL) $(COMMON)

$(OUT)/4_pdn.odb: $(OUT)/hash/pdn.sha
	$(call openroad_stage,$(notdir $(PDN_TCL)),$(OUT)/3_scan.odb,$@)

# Global placement, design repair and legalization
$(OUT)/hash/place.sha: $(OUT)/4_pdn.odb FORCE
	@$(HASH) $@ "PLACE_DENSITY=$(PLACE_DENSITY) PLACE_MAX_WIRE_LENGTH=$(PLACE_MAX_WIRE_LENGTH) PORT_STAGE=$(PORT_STAGE) SPARE_PITCH=$(SPARE_PITCH) SPARE_CELLS=$(SPARE_CELLS) SPARE_NEAR=$(SPARE_NEAR)" $(OUT)/4_pdn.odb $(SCRIPTS)/place.tcl $(SCRIPTS)/spares.tcl $(SCRIPTS)/port_stage.tcl $(COMMON) $(SDC_FILES) $(LIBERTY)

$(OUT)/5_place.odb: $(OUT)/hash/place.sha
	$(call openroad_stage,place.tcl,$(OUT)/4_pdn.odb,$@)

# Timing repair at the slow and fast corners
$(OUT)/hash/repair.sha: $(OUT)/5_place.odb FORCE
	@$(HASH) $@ "SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) REPAIR_SETUP_ARGS=$(REPAIR_SETUP_ARGS)" \
	  $(OUT)/5_place.odb $(SCRIPTS)/repair.tcl $(SCRIPTS)/chains.tcl $(COMMON) $(SDC_FILES) $(LIBERTY)

$(OUT)/6_repair.odb: $(OUT)/hash/repair.sha
	$(call openroad_stage,repair.tcl,$(OUT)/5_place.odb,$@)

# Reports and picture of the placed level
$(OUT)/hash/reports.sha: $(OUT)/6_repair.odb FORCE
	@$(HASH) $@ "" $(OUT)/6_repair.odb $(SCRIPTS)/reports.tcl $(SCRIPTS)/picture.py $(COMMON) $(SDC_FILES) $(LIBERTY)

$(REPORTS)/place.done: $(OUT)/hash/reports.sha
	$(call openroad_stage,reports.tcl,$(OUT)/6_repair.odb,$(REPORTS)/timing.txt)
	$(PYTHON_EXE) $(SCRIPTS)/picture.py $(REPORTS)/placement.boxes $(REPORTS)/placement.png
	@touch $@

# Scan stitching by location
$(OUT)/hash/stitch.sha: $(OUT)/6_repair.odb $(filter $(PROJECT_DIR)/build/%,$(LATE_LIBERTY)) FORCE
	@$(HASH) $@ "SCAN_CHAIN_PORTS=$(SCAN_CHAIN_PORTS) SCAN_BAND=$(SCAN_BAND)$(if $(STITCH_SETUP_MARGIN), STITCH_SETUP_MARGIN=$(STITCH_SETUP_MARGIN))" $(OUT)/6_repair.odb $(SCRIPTS)/stitch.tcl $(COMMON) \
	  $(SDC_FILES) $(LATE_LIBERTY)

$(OUT)/7_stitch.odb: $(OUT)/hash/stitch.sha
	$(call openroad_stage,stitch.tcl,$(OUT)/6_repair.odb,$@,$(LATE_ENV) $(if $(STITCH_SETUP_MARGIN),SETUP_SLACK_MARGIN=$(STITCH_SETUP_MARGIN)))

# Clock tree and timing repair on the propagated clock
TRUNK_SETTINGS = $(foreach var,TRUNK_BUF TRUNK_PITCH TRUNK_DELAY_CELL LEAF_DELAY_GUARD,$(var)=$($(var)))
CTS_SETTINGS = $(foreach var,CTS_CLUSTER_SIZE CTS_BUF_DISTANCE CTS_BUF_LIST CTS_ROOT_BUF SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
  REPAIR_SETUP_ARGS,$(var)=$($(var)))
$(OUT)/hash/cts.sha: $(OUT)/7_stitch.odb FORCE
	@$(HASH) $@ "$(CTS_SETTINGS)$(if $(CTS_REPAIR_SETUP_ARGS), CTS_REPAIR_SETUP_ARGS=$(CTS_REPAIR_SETUP_ARGS) $(TRUNK_SETTINGS))" $(OUT)/7_stitch.odb $(SCRIPTS)/cts_$(LEVEL).tcl $(SCRIPTS)/cts_repair.tcl $(SCRIPTS)/chains.tcl $(COMMON) \
	  $(SDC_FILES) $(LATE_LIBERTY)

$(OUT)/8_cts.odb: $(OUT)/hash/cts.sha
	$(call openroad_stage,cts_$(LEVEL).tcl,$(OUT)/7_stitch.odb,$@,$(LATE_ENV) $(if $(CTS_REPAIR_SETUP_ARGS),REPAIR_SETUP_ARGS="$(CTS_REPAIR_SETUP_ARGS)"))

# Global route and antenna repair
GROUTE_SETTINGS = $(foreach var,LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER GROUTE_MAX_WIRE_LENGTH,$(var)=$($(var)))
GROUTE_TCL ?= $(SCRIPTS)/groute.tcl
$(OUT)/hash/groute.sha: $(OUT)/8_cts.odb FORCE
	@$(HASH) $@ "$(GROUTE_SETTINGS)" $(OUT)/8_cts.odb $(GROUTE_TCL) $(SCRIPTS)/chains.tcl $(COMMON) $(SDC_FILES) $(LATE_LIBERTY)

$(OUT)/9_groute.odb: $(OUT)/hash/groute.sha
	$(call openroad_stage,$(notdir $(GROUTE_TCL)),$(OUT)/8_cts.odb,$@,$(LATE_ENV))

# Detailed route
ROUTE_TCL ?= $(SCRIPTS)/route.tcl
$(OUT)/hash/route.sha: $(OUT)/9_groute.odb FORCE
	@$(HASH) $@ "DECAP_CELLS=$(DECAP_CELLS)$(if $(ROUTE_END_ITER), ROUTE_END_ITER=$(ROUTE_END_ITER))" $(OUT)/9_groute.odb $(ROUTE_TCL) $(COMMON)

$(OUT)/10_route.odb: $(OUT)/hash/route.sha
	$(call openroad_stage,$(notdir $(ROUTE_TCL)),$(OUT)/9_groute.odb,$@,$(LATE_ENV))

# Hold repair on extracted parasitics and routing of the changed nets
$(OUT)/hash/eco.sha: $(OUT)/10_route.odb FORCE
	@$(HASH) $@ "HOLD_DELAY_CELL=$(HOLD_DELAY_CELL) ECO_DESIGN_MARGIN=$(ECO_DESIGN_MARGIN)$(if $(ECO_CAP_MARGIN), ECO_CAP_MARGIN=$(ECO_CAP_MARGIN)) ECO_MAX_WIRE_LENGTH=$(ECO_MAX_WIRE_LENGTH) ECO_BUFFER_PORTS=$(ECO_BUFFER_PORTS) ECO_SKEW_PINS=$(ECO_SKEW_PINS) ECO_SKEW_BUFFERS=$(ECO_SKEW_BUFFERS) ECO_SKEW_CELL=$(ECO_SKEW_CELL) ECO_SKEW_LAST_CELL=$(ECO_SKEW_LAST_CELL) ECO_EARLY_PINS=$(ECO_EARLY_PINS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_BUFFER_MARGIN=$(ECO_BUFFER_MARGIN)$(if $(ECO_ROUTE_END_ITER), ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER))$(if $(RC_CORNER_SCALE), RC_CORNER_SCALE=$(RC_CORNER_SCALE)) ANTENNA_MARGIN=$(ANTENNA_MARGIN)" $(OUT)/10_route.odb \
	  $(SCRIPTS)/eco.tcl $(SCRIPTS)/chains.tcl $(SCRIPTS)/useful_skew.tcl $(SCRIPTS)/antenna.tcl $(SCRIPTS)/apply_pin_antenna.tcl \
	  $(PIN_ANTENNA) $(COMMON) $(SDC_FILES) $(LATE_LIBERTY)

$(OUT)/11_eco.odb: $(OUT)/hash/eco.sha
	$(call openroad_stage,eco.tcl,$(OUT)/10_route.odb,$@,$(LATE_ENV))

# Fill, final database, netlist and reports
$(OUT)/hash/final.sha: $(OUT)/11_eco.odb FORCE
	@$(HASH) $@ "FILL_CELLS=$(FILL_CELLS)$(if $(RC_CORNER_SCALE), RC_CORNER_SCALE=$(RC_CORNER_SCALE))" $(OUT)/11_eco.odb $(SCRIPTS)/final.tcl $(COMMON) $(SDC_FILES) $(LATE_LIBERTY)

$(OUT)/final.odb: $(OUT)/hash/final.sha
	$(call openroad_stage,final.tcl,$(OUT)/11_eco.odb,$@,$(LATE_ENV))

# Layout stream through the platform's KLayout script, from a DEF beside the
# run-time technology file so that its LEF paths resolve
$(OUT)/final.gds: $(OUT)/final.odb $(SCRIPTS)/gds.sh $(GDS_INPUTS)
	@echo "== $(LEVEL) gds"
	$(LATE_ENV) sh $(SCRIPTS)/gds.sh $(OUT)/final.odb $@ > $(LOGS)/final_gds.log 2>&1 || { tail -20 $(LOGS)/final_gds.log; exit 1; }

# Abstract, timing views and netlist of the routed level, one corner a session,
# on the views and the extraction of each corner that the level's late stages read
VIEW_SOURCE ?= $(OUT)/final.odb
$(OUT)/hash/abstract.sha: $(VIEW_SOURCE) FORCE
	@$(HASH) $@ "$(if $(RC_CORNER_SCALE),RC_CORNER_SCALE=$(RC_CORNER_SCALE))" $(VIEW_SOURCE) $(SCRIPTS)/abstract.tcl \
	  $(SCRIPTS)/timing_model.tcl $(COMMON) $(SDC_FILE) $(LATE_LIBERTY) $(LATE_TYP_LIB_FILES)

$(OUT)/$(DESIGN_NAME).lef: $(OUT)/hash/abstract.sha
	$(call openroad_stage,abstract.tcl,$(VIEW_SOURCE),$@,$(LATE_ENV))

$(OUT)/$(DESIGN_NAME).v: $(OUT)/hash/abstract.sha
	@mkdir -p $(LOGS)
	$(LATE_ENV) INPUT=$(VIEW_SOURCE) OUTPUT=$@.tmp $(OPENROAD) $(SCRIPTS)/netlist.tcl > $(LOGS)/netlist.log 2>&1 \
	  || { tail -20 $(LOGS)/netlist.log; exit 1; }
	@mv $@.tmp $@

$(OUT)/$(DESIGN_NAME)_%.lib: $(OUT)/hash/abstract.sha
	@mkdir -p $(LOGS)
	@echo "== $(LEVEL) timing model, $* corner"
	$(LATE_ENV) VIEW_CORNER=$* INPUT=$(VIEW_SOURCE) OUTPUT=$@.tmp $(OPENROAD) $(SCRIPTS)/timing_model.tcl \
	  > $(LOGS)/timing_model_$*.log 2>&1 || { tail -20 $(LOGS)/timing_model_$*.log; exit 1; }
	@mv $@.tmp $@

# Clock-to-output arc of each corner's timing view against the level's own
# timing at that corner, one corner a session
.PHONY: view-arcs
view-arcs:
	@mkdir -p $(LOGS)
	@for corner in slow typ fast; do \
	  $(LATE_ENV) VIEW_CORNER=$$corner INPUT=$(VIEW_SOURCE) VIEW=$(OUT)/$(DESIGN_NAME)_$$corner.lib \
	    VIEW_PORT=$(VIEW_ARC_PORT) $(OPENROAD) $(PROJECT_DIR)/scripts/signoff/view_arcs.tcl \
	    > $(LOGS)/view_arcs_$$corner.log 2>&1; \
	  result=$$?; \
	  grep -hE "^(view_arcs|PASS|FAIL)" $(LOGS)/view_arcs_$$corner.log; \
	  [ $$result -eq 0 ] || { tail -3 $(LOGS)/view_arcs_$$corner.log; exit 1; }; \
	done

# Abstract with each pin's antenna areas from the level's own layout, for a
# parent that checks the nets into the level
$(OUT)/hash/antenna.sha: $(OUT)/$(DESIGN_NAME).lef FORCE
	@$(HASH) $@ "" $(VIEW_SOURCE) $(OUT)/$(DESIGN_NAME).lef $(SCRIPTS)/pin_antenna.tcl $(SCRIPTS)/apply_pin_antenna.tcl $(COMMON)

$(OUT)/$(DESIGN_NAME)_antenna.lef: $(OUT)/hash/antenna.sha
	$(call openroad_stage,pin_antenna.tcl,$(VIEW_SOURCE),$@,ABSTRACT=$(OUT)/$(DESIGN_NAME).lef)

# Early views of the placed level, on which the top is floorplanned and placed.
# They are written once and kept, so that a routed partition does not move the
# top's placement.
$(OUT)/early/$(DESIGN_NAME).lef: | $(OUT)/6_repair.odb
	@mkdir -p $(OUT)/early
	$(call openroad_stage,abstract.tcl,$(OUT)/6_repair.odb,$@)

$(OUT)/early/$(DESIGN_NAME)_%.lib: | $(OUT)/6_repair.odb
	@mkdir -p $(LOGS) $(OUT)/early
	VIEW_ROUTED=0 VIEW_CORNER=$* INPUT=$(OUT)/6_repair.odb OUTPUT=$@.tmp $(OPENROAD) $(SCRIPTS)/timing_model.tcl \
	  > $(LOGS)/timing_model_early_$*.log 2>&1 || { tail -20 $(LOGS)/timing_model_early_$*.log; exit 1; }
	@mv $@.tmp $@
