# Morbihan-AZC

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export THREADS   ?= 4
export PYTHON_EXE ?= python3

LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/level.mk PROJECT_DIR=$(CURDIR)
PART       = $(LEVEL_MAKE) LEVEL=azc_part
TOP        = $(LEVEL_MAKE) LEVEL=azc_top

.PHONY: all synth-part floorplan-part scan-part pdn-part place-part stitch-part cts-part groute-part route-part \
  eco-part final-part gds-part early-part abstract-part antenna-part \
  synth-top floorplan-top scan-top pdn-top place-top stitch-top cts-top groute-top route-top eco-top final-top gds-top abstract-top \
  check-floorplan check-floorplan-fault check-table-inputs signoff-early-part signoff-early-top signoff-part signoff-top

all: gds-part abstract-part gds-top

# Partition
synth-part:
	@$(PART) synth
floorplan-part:
	@$(PART) floorplan
scan-part:
	@$(PART) scan
pdn-part:
	@$(PART) pdn
place-part:
	@$(PART) place
stitch-part: place-part
	@$(PART) stitch
cts-part: stitch-part
	@$(PART) cts
groute-part: cts-part
	@$(PART) groute
route-part: groute-part
	@$(PART) route
eco-part: route-part
	@$(PART) eco
final-part: eco-part
	@$(PART) final
gds-part: final-part
	@$(PART) gds

# Views of the placed partition, for the top's floorplan and placement
early-part: place-part
	@$(PART) early

# Hand-off views of the routed partition: abstract, Liberty per corner, netlist
abstract-part: final-part
	@$(PART) abstract

# Abstract with the pins' antenna areas from the partition's layout
antenna-part: abstract-part
	@$(PART) antenna

# Top level, placed on the early partition views and finished on the routed ones
synth-top:
	@$(TOP) synth
floorplan-top: early-part
	@$(TOP) floorplan
scan-top: early-part
	@$(TOP) scan
pdn-top: early-part
	@$(TOP) pdn
place-top: early-part
	@$(TOP) place
stitch-top: place-top abstract-part
	@$(TOP) stitch
cts-top: stitch-top
	@$(TOP) cts
groute-top: cts-top
	@$(TOP) groute
route-top: groute-top
	@$(TOP) route
eco-top: route-top antenna-part
	@$(TOP) eco
final-top: eco-top
	@$(TOP) final
gds-top: final-top gds-part
	@$(TOP) gds
abstract-top: final-top
	@$(TOP) abstract

# Floorplan and scan targets of the placed partition
check-floorplan: place-part
	openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Flip one tile bank and expect the check to fail on it
check-floorplan-fault: place-part
	@mkdir -p build/check_fault
	openroad -exit -no_init -threads 1 scripts/flip_macro.tcl
	@if CHECK_DB=build/check_fault/flipped.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl \
	    > build/check_fault/check.log 2>&1; then \
	  cat build/check_fault/check.log; echo "check-floorplan-fault: the check passed a flipped macro"; exit 1; \
	else \
	  grep "^FAIL" build/check_fault/check.log; echo "check-floorplan-fault: the check failed as expected"; \
	fi

# Registers that drive the table SRAM and the registers that feed them, on the top's
# synthesized netlist, and two netlists on which the check must fail: one whose SRAM
# enable has an asynchronous clear, one whose enable is fed by a register that has one
.PHONY: check-table-inputs
check-table-inputs: synth-top
	python3 scripts/signoff/table_inputs.py build/azc_top/1_synth.v
	@mkdir -p build/check_fault
	@if python3 scripts/signoff/table_inputs.py tests/cases/netlists/table_inputs_fault.v > build/check_fault/table_inputs.log 2>&1; then \
	  cat build/check_fault/table_inputs.log; echo "check-table-inputs: the check passed a cleared enable"; exit 1; \
	else \
	  grep -A1 "^  u_enable" build/check_fault/table_inputs.log; echo "check-table-inputs: the check failed as expected"; \
	fi
	@if python3 scripts/signoff/table_inputs.py tests/cases/netlists/table_inputs_cone_fault.v > build/check_fault/table_inputs_cone.log 2>&1; then \
	  cat build/check_fault/table_inputs_cone.log; echo "check-table-inputs: the check passed an enable fed by a cleared register"; exit 1; \
	else \
	  grep "^  u_request" build/check_fault/table_inputs_cone.log; echo "check-table-inputs: the check failed as expected"; \
	fi

# Space beside wide metal lines on a small layout that breaks rule TM2.bR twice
# and M2.e once, where the check must fail
.PHONY: check-wide-space-fault
check-wide-space-fault:
	@mkdir -p build/check_fault/wide_space
	$(PYTHON_EXE) scripts/signoff/wide_space_fault.py --out build/check_fault/wide_space/wide_space_fault.gds
	@if $(PYTHON_EXE) scripts/signoff/wide_space.py --gds build/check_fault/wide_space/wide_space_fault.gds \
	    --top wide_space_fault --out build/check_fault/wide_space > build/check_fault/wide_space/result.txt 2>&1; then \
	  cat build/check_fault/wide_space/result.txt; echo "check-wide-space-fault: the check passed lines 4 um apart"; exit 1; \
	elif grep -q '^wide_space: TM2.bR 2 ' build/check_fault/wide_space/result.txt \
	    && grep -q '^wide_space: M2.e 1 ' build/check_fault/wide_space/result.txt; then \
	  grep "TM2.bR\|M2.e" build/check_fault/wide_space/result.txt; echo "check-wide-space-fault: the check failed as expected"; \
	else \
	  cat build/check_fault/wide_space/result.txt; echo "check-wide-space-fault: the check did not find the two TM2.bR markers and the M2.e marker"; exit 1; \
	fi

# Timing views of the routed levels against each level's own timing
.PHONY: view-arcs-part view-arcs-top
view-arcs-part:
	@$(PART) view-arcs
view-arcs-top:
	@$(TOP) view-arcs

# Early sign-off of the placed levels
signoff-early-part: place-part
	signoff run signoff/azc_part.toml --early build/azc_part/6_repair.odb --out build/signoff_early_part
signoff-early-top: place-top
	signoff run signoff/azc_top.toml --early build/azc_top/6_repair.odb --out build/signoff_early_top

# Sign-off of the finished levels. The project's checks read the parasitics of
# these runs. SIGNOFF_ARGS passes options such as --record, after a change that
# moves the recorded figures, or --release.
SIGNOFF_ARGS ?=
signoff-part: gds-part abstract-part
	signoff run signoff/azc_part.toml --out build/signoff/azc_part $(SIGNOFF_ARGS)
# The top reads the partition's report for its power, LVS and levels checks, so
# the partition's sign-off must have ended.
signoff-top: gds-top abstract-top antenna-part
	signoff run signoff/azc_top.toml --out build/signoff/azc_top $(SIGNOFF_ARGS)

# Every level from its sources to GDS and the hand-off views, the sign-off
# command at each level and the project's checks on the final layouts. Every
# step runs, and the target fails at the end if any of them missed. The top is
# placed while the partition is routed. The partition's sign-off runs beside the
# top's back end, and the project's simulations and layout decks beside the
# top's sign-off. Only one top sign-off runs at a time, because two side by side
# ran the machine out of memory.
.PHONY: signoff views
views: gds-top abstract-top
signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/misses.txt
	@$(MAKE) --no-print-directory -j2 gds-part antenna-part place-top \
	  || echo "partition views" >> build/signoff/misses.txt
	@{ $(MAKE) --no-print-directory signoff-part > build/signoff/azc_part.log 2>&1 \
	    || echo "signoff azc_part, see build/signoff/azc_part.log" >> build/signoff/misses.txt; } & \
	  $(MAKE) --no-print-directory views || echo "views of azc_top" >> build/signoff/misses.txt; \
	  wait; tail -3 build/signoff/azc_part.log
	@{ CHECKS=early sh scripts/signoff/checks.sh > build/signoff/checks_early.log 2>&1 \
	    || echo "project checks on the netlists and layouts, see build/scripts/checks_early.txt" >> build/signoff/misses.txt; } & \
	  $(MAKE) --no-print-directory signoff-top || echo "signoff azc_top" >> build/signoff/misses.txt; \
	  wait; tail -3 build/signoff/checks_early.log
	@CHECKS=late sh scripts/signoff/checks.sh || echo "project checks on the sign-off runs, see build/scripts/checks_late.txt" \
	  >> build/signoff/misses.txt
	@if [ -s build/signoff/misses.txt ]; then echo "signoff: misses in"; cat build/signoff/misses.txt; exit 1; fi

# Pictures of the finished levels for the run records, cells colored by unit
.PHONY: pictures
pictures:
	@for level in azc_part azc_top; do \
	  DB=build/$$level/final.odb BOXES=build/$$level/reports/final.boxes \
	    openroad -exit -no_init -threads 1 flow/scripts/layout_boxes.tcl > build/$$level/logs/layout_boxes.log 2>&1 \
	    || { tail -5 build/$$level/logs/layout_boxes.log; exit 1; }; \
	  $(PYTHON_EXE) flow/scripts/picture.py build/$$level/reports/final.boxes runs/$${level}_layout.png || exit 1; \
	done

# Hand-off views of both levels, taken from the final databases and the sign-off
# runs that make signoff leaves. The target never runs the flow, and it stops if a view
# is missing or is not the file that sign-off checked.
HANDOFF         ?= build/handoff
# Folder under build/ of the sign-off runs to hand over
HANDOFF_SIGNOFF ?= signoff
.PHONY: handoff
handoff:
	SIGNOFF_NAME=$(HANDOFF_SIGNOFF) sh scripts/handoff/handoff.sh $(HANDOFF)

# Continuous integration, the README's test command
.PHONY: ci ci-model ci-units ci-signoff ci-flow
ci: ci-model ci-units ci-signoff ci-flow
	@echo "ci: 4 passed, 0 failed"

ci-model:
	python3 -m pytest -q tests/test_model.py tests/test_solver.py
	python3 model/gen_cases.py --check

ci-units:
	sh tests/solver/run.sh
	sh tests/part/run.sh
	sh tests/latency/run.sh

ci-signoff:
	signoff run signoff/azc_part.toml --only lock,design,bench,coverage,mutants --out build/ci/part
	signoff run signoff/azc_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top

ci-flow: place-part synth-top
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fault check-table-inputs check-wide-space-fault
	signoff run signoff/azc_part.toml --early build/azc_part/6_repair.odb --out build/ci/part_early
	signoff run signoff/azc_top.toml --early build/azc_top/1_synth.v --out build/ci/top_early
