# -----------------------------------------------------------------------------
# Makefile  Synthesis, layout and checks for difrx
# -----------------------------------------------------------------------------

include flow/config.mk
include tools/tools.mk

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

PYTHON         ?= python3
SIGNOFF        ?= signoff

# =============================================================================
# Paths
# =============================================================================

FLOW_BUILD     ?= build/flow
RTL_SOURCES    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export SDC_FILE      = constraints/func.sdc
export SYNTH_NETLIST ?= $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
export FLOW_RESULTS  = $(FLOW_BUILD)/results
export FLOW_REPORTS  = $(FLOW_BUILD)/reports
FLOW_LOGS            = $(FLOW_BUILD)/logs

FLOORPLAN_DEF  = $(FLOW_RESULTS)/floorplan.def
PLACED_DEF     = $(FLOW_RESULTS)/placed.def
PLACED_IMAGE   = $(FLOW_RESULTS)/placed.png

# =============================================================================
# Synthesis
# =============================================================================

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_SOURCES) $(SDC_FILE) $(SYNTH_SCRIPT) design.json
	$(call synthesize,$@,$(FLOW_BUILD)/synth)

# =============================================================================
# Layout
# =============================================================================

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/load.tcl flow/tracks.tcl flow/macros.tcl \
                    flow/pins.tcl flow/scan_swap.tcl $(PDN_TCL) flow/supply_check.tcl \
                    flow/config.mk
PLACE_SCRIPTS     = flow/place.tcl flow/load.tcl flow/pins.tcl flow/supply_check.tcl \
                    flow/timing_report.tcl

.PHONY: floorplan place image
floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF) $(PLACED_IMAGE)
image: $(PLACED_IMAGE)

$(FLOORPLAN_DEF): $(SYNTH_NETLIST) $(SDC_FILE) $(FLOORPLAN_SCRIPTS)
	$(call layout,flow/floorplan.tcl,$(FLOW_LOGS)/floorplan.log)

$(PLACED_DEF): $(FLOORPLAN_DEF) $(SDC_FILE) $(PLACE_SCRIPTS)
	$(call layout,flow/place.tcl,$(FLOW_LOGS)/place.log)

$(PLACED_IMAGE): $(PLACED_DEF) flow/image.py
	mkdir -p $(FLOW_LOGS)
	DEF_FILE=$< IMAGE_FILE=$@ klayout -zz -r flow/image.py > $(FLOW_LOGS)/image.log 2>&1

# =============================================================================
# Checks
# =============================================================================

.PHONY: check-floorplan check-floorplan-cases flow-cases early

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --synth-report $(FLOW_BUILD)/synth/units.rpt

check-floorplan-cases:
	$(PYTHON) scripts/check_floorplan.py --self-test tests/cases/floorplan --config flow/config.mk

early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml --early $(PLACED_DEF)

# Bad inputs in tests/cases that the flow's own checks must stop, each for
# its own reason
FLOW_CASES = $(FLOW_BUILD)/cases
CASE_MAKE  = $(MAKE) --no-print-directory -o $(SYNTH_NETLIST) SYNTH_NETLIST=$(SYNTH_NETLIST)

# $(call expect_failure,LOG,TEXT,COMMAND): TEXT is looked for in the log and
# in the case's build folder beside it.
define expect_failure
	mkdir -p $(dir $(1))
	if $(3) > $(1) 2>&1; then echo "$(1): the bad input passed"; exit 1; fi
	grep -rqs "$(2)" $(1) $(basename $(1)) || { echo "$(1): failed, but not for: $(2)"; exit 1; }
endef

flow-cases: $(SYNTH_NETLIST)
	rm -rf $(FLOW_CASES)
	$(call expect_failure,$(FLOW_CASES)/unmatched.log,$(SYNTH_SDC_FAULT), \
	  $(MAKE) --no-print-directory synth FLOW_BUILD=$(FLOW_CASES)/unmatched \
	    SYNTH_NETLIST=$(FLOW_CASES)/unmatched/synth/$(DESIGN_NAME).v \
	    SDC_FILE=tests/cases/constraints/unmatched_pin.sdc)
	$(call expect_failure,$(FLOW_CASES)/unconstrained.log,constraints leave gaps, \
	  $(CASE_MAKE) place FLOW_BUILD=$(FLOW_CASES)/unconstrained \
	    SDC_FILE=tests/cases/constraints/unconstrained_output.sdc)
	$(call expect_failure,$(FLOW_CASES)/no_sram_grid.log,grid check failed on VDD, \
	  $(CASE_MAKE) floorplan FLOW_BUILD=$(FLOW_CASES)/no_sram_grid \
	    PDN_TCL=tests/cases/pdn/pdn_without_sram_grid.tcl)
	$(call expect_failure,$(FLOW_CASES)/open_supply.log,supply pins on no net, \
	  $(CASE_MAKE) floorplan FLOW_BUILD=$(FLOW_CASES)/open_supply \
	    PDN_TCL=tests/cases/pdn/pdn_without_array_rule.tcl)
	@echo "flow cases: every bad input was stopped for its own reason"

# =============================================================================
# Continuous integration
# =============================================================================

# The layout subset runs through placement. A constraint that matches
# nothing stops synthesis and the early sign-off run, an unconstrained
# endpoint the placement step and the early run, an illegal macro the
# floorplan check and the placer, and an open or unreached supply pin the grid
# checks of the floorplan and placement steps.
.PHONY: ci-place ci

ci-place: check-floorplan-cases flow-cases check-floorplan early

ci: ci-place

# =============================================================================
# Housekeeping
# =============================================================================

# One layout script with the flow's settings: make layout-script SCRIPT=FILE
.PHONY: layout-script
layout-script:
	$(call layout,$(SCRIPT),$(FLOW_LOGS)/$(basename $(notdir $(SCRIPT))).log)

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
