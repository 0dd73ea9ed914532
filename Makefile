# -----------------------------------------------------------------------------
# Makefile  Synthesis, layout and checks for difrx
# -----------------------------------------------------------------------------

include flow/config.mk

# The level that this make builds: the block (difrx) or the derivative
# (difrx_m4), whose settings are read after the block's
LEVEL          ?= difrx
LEVEL_CONFIG    = $(if $(filter difrx_m4,$(LEVEL)),m4/config.mk)
LEVEL_FILES     = $(if $(filter difrx_m4,$(LEVEL)),m4/level.mk)
ifneq ($(LEVEL_CONFIG),)
include $(LEVEL_CONFIG) $(LEVEL_FILES)
endif

include flow/spares.mk
include tools/tools.mk

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

PYTHON         ?= python3
SIGNOFF        ?= signoff

# =============================================================================
# Paths
# =============================================================================

FLOW_BUILD     ?= build/flow
DESIGN_FILE    ?= design.json
RTL_SOURCES    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

export SDC_FILE     ?= constraints/func.sdc
export SHIFT_SDC_FILE = constraints/shift.sdc
export CAPTURE_SDC_FILE = constraints/capture.sdc
MODE_SDC_func        = $(SDC_FILE)
MODE_SDC_shift       = $(SHIFT_SDC_FILE)
MODE_SDC_capture     = $(CAPTURE_SDC_FILE)
export SYNTH_NETLIST ?= $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
export FLOW_RESULTS  = $(FLOW_BUILD)/results
export FLOW_REPORTS  = $(FLOW_BUILD)/reports
FLOW_LOGS            = $(FLOW_BUILD)/logs

FLOORPLAN_DEF  = $(FLOW_RESULTS)/floorplan.def
PLACED_DEF     = $(FLOW_RESULTS)/placed.def
PLACED_IMAGE   = $(FLOW_RESULTS)/placed.png
STITCHED_DB    = $(FLOW_RESULTS)/stitched.odb
CTS_DB         = $(FLOW_RESULTS)/cts.odb
POST_CTS_DB    = $(FLOW_RESULTS)/post_cts.odb
SHIFT_HOLD_DB  = $(FLOW_RESULTS)/shift_hold.odb
GLOBAL_DB      = $(FLOW_RESULTS)/global_route.odb
ROUTED_DB      = $(FLOW_RESULTS)/route.odb
ECO_FUNC_DB    = $(FLOW_RESULTS)/eco_func.odb
ECO_SHIFT_DB   = $(FLOW_RESULTS)/eco_shift.odb
ECO_CAPTURE_DB = $(FLOW_RESULTS)/eco_capture.odb
FINAL_DEF      = $(FLOW_RESULTS)/final.def
UNFILLED_GDS   = $(FLOW_RESULTS)/final_unfilled.gds
FINAL_GDS      = $(FLOW_RESULTS)/final.gds
ROUTED_IMAGE   = $(FLOW_RESULTS)/final.png

# The hand-off views hold the parasitics of each corner as sign-off extracts
# them, and the layout checks of the final layout read them too.
VIEWS_DIR      ?= build/views
VIEW_LEF        = $(VIEWS_DIR)/$(DESIGN_NAME).lef
CORNER_SPEFS    = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C, \
                    $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
SLOW_SPEF       = $(VIEWS_DIR)/$(DESIGN_NAME)_slow_1p08V_125C.spef
FAST_SPEF       = $(VIEWS_DIR)/$(DESIGN_NAME)_fast_1p32V_m40C.spef

# The layout that the checks, the views and sign-off read
LAYOUT_DEF     ?= $(FINAL_DEF)
LAYOUT_GDS     ?= $(FINAL_GDS)
LAYOUT_NETLIST ?= $(basename $(LAYOUT_DEF)).v

# =============================================================================
# Content stamps
# =============================================================================

# Every variable that flow/config.mk names is a setting of the flow.
FLOW_SETTINGS := $(filter $(.VARIABLES),$(file <flow/config.mk) $(if $(LEVEL_CONFIG),$(file <$(LEVEL_CONFIG))))

# A stamp holds the sha256 of its prerequisites and the values of the flow's
# settings, and is rewritten only when that text changes. A target that
# depends on its stamp is then redone for new content and not for new dates.
.PHONY: FORCE
%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@printf '%s\n' $(foreach name,$(FLOW_SETTINGS),'$(name)=$($(name))') >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: new content"; fi

include tools/equiv.mk
include tools/sim.mk
include tests/bench/bench.mk
include flow/power.mk

# =============================================================================
# Synthesis
# =============================================================================

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST).sha256: $(RTL_SOURCES) $(SDC_FILE) $(SYNTH_SCRIPT) $(DESIGN_FILE)
$(SYNTH_NETLIST): $(SYNTH_NETLIST).sha256
	$(call synthesize,$@,$(FLOW_BUILD)/synth)

# =============================================================================
# Layout
# =============================================================================

FLOORPLAN_TCL    ?= flow/floorplan.tcl
FLOORPLAN_SCRIPTS ?= flow/floorplan.tcl flow/load.tcl flow/tracks.tcl flow/macros.tcl \
                    flow/pins.tcl flow/scan_swap.tcl $(PDN_TCL) flow/supply_check.tcl \
                    $(FOOTPRINT_RECORD)
PLACE_SCRIPTS     = flow/place.tcl flow/load.tcl flow/spare_cells.tcl flow/spares.mk \
                    flow/supply_check.tcl flow/timing_report.tcl

.PHONY: floorplan place image
floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF) $(PLACED_IMAGE)
image: $(PLACED_IMAGE)

$(FLOORPLAN_DEF).sha256: $(SYNTH_NETLIST) $(SDC_FILE) $(FLOORPLAN_SCRIPTS)
$(FLOORPLAN_DEF): $(FLOORPLAN_DEF).sha256
	$(call layout,$(FLOORPLAN_TCL),$(FLOW_LOGS)/floorplan.log)

$(PLACED_DEF).sha256: $(FLOORPLAN_DEF) $(SDC_FILE) $(PLACE_SCRIPTS)
$(PLACED_DEF): $(PLACED_DEF).sha256
	$(call layout,flow/place.tcl,$(FLOW_LOGS)/place.log)

$(PLACED_IMAGE).sha256: $(PLACED_DEF) flow/image.py
$(PLACED_IMAGE): $(PLACED_IMAGE).sha256
	mkdir -p $(FLOW_LOGS)
	DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$@ klayout -zz -r flow/image.py > $(FLOW_LOGS)/image.log 2>&1

# Each later stage starts from the database of the one before, so a change
# reruns the flow from the stage that it touches.
TIMING_SCRIPTS = flow/load_corners.tcl flow/timing_report.tcl flow/supply_check.tcl flow/link_clear_arcs.tcl

.PHONY: stitch cts route eco final gds
stitch:  $(STITCHED_DB)
cts:     $(POST_CTS_DB)
route:   $(ROUTED_DB)
eco:     $(ECO_CAPTURE_DB)
final:   $(FINAL_DEF)
gds:     $(FINAL_GDS) $(ROUTED_IMAGE)

$(STITCHED_DB).sha256: $(PLACED_DEF) flow/scan_stitch.tcl $(PLACE_SCRIPTS)
$(STITCHED_DB): $(STITCHED_DB).sha256
	$(call layout,flow/scan_stitch.tcl,$(FLOW_LOGS)/scan_stitch.log)

$(CTS_DB).sha256: $(STITCHED_DB) flow/cts.tcl $(TIMING_SCRIPTS)
$(CTS_DB): $(CTS_DB).sha256
	$(call layout,flow/cts.tcl,$(FLOW_LOGS)/cts.log)

$(POST_CTS_DB).sha256: $(CTS_DB) flow/post_cts.tcl $(TIMING_SCRIPTS)
$(POST_CTS_DB): $(POST_CTS_DB).sha256
	$(call layout,flow/post_cts.tcl,$(FLOW_LOGS)/post_cts.log)

# The register clock gates on the built trees, before routing: insertion per
# clock and its latest sinks, each gate's enable slack in func and capture,
# and hold into the gated registers at the fast corner
GATE_TRIAL_REPORTS = $(FLOW_REPORTS)/gate_trial_func.rpt $(FLOW_REPORTS)/gate_trial_capture.rpt
TRIAL_SDC_func     = $(SDC_FILE)
TRIAL_SDC_capture  = $(CAPTURE_SDC_FILE)

.PHONY: gate-trial
gate-trial: $(GATE_TRIAL_REPORTS)
	cat $(GATE_TRIAL_REPORTS) | grep -v '^  u_'

$(FLOW_REPORTS)/gate_trial_%.rpt: export TRIAL_MODE   = $*
$(FLOW_REPORTS)/gate_trial_%.rpt: export TRIAL_SDC    = $(TRIAL_SDC_$*)
$(FLOW_REPORTS)/gate_trial_%.rpt: export TRIAL_REPORT = $@
$(FLOW_REPORTS)/gate_trial_%.rpt: $(POST_CTS_DB) flow/gate_trial.tcl flow/eco_procs.tcl $(TIMING_SCRIPTS)
	mkdir -p $(FLOW_REPORTS)
	$(call layout,flow/gate_trial.tcl,$(FLOW_LOGS)/gate_trial_$*.log)

$(GLOBAL_DB).sha256: $(POST_CTS_DB) flow/global_route.tcl $(TIMING_SCRIPTS)
$(GLOBAL_DB): $(GLOBAL_DB).sha256
	$(call layout,flow/global_route.tcl,$(FLOW_LOGS)/global_route.log)

$(SHIFT_HOLD_DB).sha256: $(GLOBAL_DB) $(SHIFT_SDC_FILE) flow/shift_hold.tcl $(TIMING_SCRIPTS)
$(SHIFT_HOLD_DB): $(SHIFT_HOLD_DB).sha256
	$(call layout,flow/shift_hold.tcl,$(FLOW_LOGS)/shift_hold.log)

$(ROUTED_DB).sha256: $(SHIFT_HOLD_DB) flow/detailed_route.tcl $(TIMING_SCRIPTS)
$(ROUTED_DB): $(ROUTED_DB).sha256
	$(call layout,flow/detailed_route.tcl,$(FLOW_LOGS)/detailed_route.log)

# The ECO repairs what is left on extracted wires: in functional mode, in
# shift and then in capture, and writes the database that the final stage
# reads. A pass with nothing to repair writes its database unchanged.
ECO_SCRIPTS = flow/eco.tcl flow/eco_procs.tcl flow/extract_corners.tcl $(TIMING_SCRIPTS)

$(ECO_FUNC_DB).sha256: $(ROUTED_DB) $(SDC_FILE) $(ECO_SCRIPTS)
$(ECO_FUNC_DB): export ECO_MODE = func
$(ECO_FUNC_DB): $(ECO_FUNC_DB).sha256
	$(call layout,flow/eco.tcl,$(FLOW_LOGS)/eco_func.log)

$(ECO_SHIFT_DB).sha256: $(ECO_FUNC_DB) $(SHIFT_SDC_FILE) $(ECO_SCRIPTS)
$(ECO_SHIFT_DB): export ECO_MODE = shift
$(ECO_SHIFT_DB): $(ECO_SHIFT_DB).sha256
	$(call layout,flow/eco.tcl,$(FLOW_LOGS)/eco_shift.log)

$(ECO_CAPTURE_DB).sha256: $(ECO_SHIFT_DB) $(CAPTURE_SDC_FILE) $(ECO_SCRIPTS)
$(ECO_CAPTURE_DB): export ECO_MODE = capture
$(ECO_CAPTURE_DB): $(ECO_CAPTURE_DB).sha256
	$(call layout,flow/eco.tcl,$(FLOW_LOGS)/eco_capture.log)

$(FINAL_DEF).sha256: $(ECO_CAPTURE_DB) flow/final.tcl flow/eco_procs.tcl flow/extract_corners.tcl $(TIMING_SCRIPTS)
$(FINAL_DEF): $(FINAL_DEF).sha256
	$(call layout,flow/final.tcl,$(FLOW_LOGS)/final.log)

# The GDS takes the standard cells' and the SRAMs' layouts from the kit.
CELL_GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                 $(SRAM_DIR)/gds/$(ROB_MACRO).gds $(SRAM_DIR)/gds/$(COEF_MACRO).gds

$(UNFILLED_GDS).sha256: $(FINAL_DEF) flow/gds.py
$(UNFILLED_GDS): $(UNFILLED_GDS).sha256
	DEF_FILE=$(FINAL_DEF) GDS_FILE=$@ GDS_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	CELL_GDS_FILES="$(CELL_GDS_FILES)" klayout -zz -r flow/gds.py > $(FLOW_LOGS)/gds.log 2>&1 \
	  || { tail -5 $(FLOW_LOGS)/gds.log; exit 1; }

# Active, metal and TopMetal1 fill go into the GDS alone, in the block's own
# cell. The fill script finds the kit's layers by name in its layer map, and
# the clock nets, which the fill keeps clear of, in a copy of the routed DEF
# in which every net of the clock networks is marked as a clock net, the
# scan clock's branches to the clock multiplexers included.
KIT_LAYER_PROPERTIES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
FILL_DEF             = $(FLOW_RESULTS)/fill_clocks.def

$(FILL_DEF).sha256: $(FINAL_DEF) flow/clock_nets.tcl
$(FILL_DEF): $(FILL_DEF).sha256
	$(call layout,flow/clock_nets.tcl,$(FLOW_LOGS)/clock_nets.log)

$(FINAL_GDS).sha256: $(UNFILLED_GDS) $(FILL_DEF) flow/fill.py
$(FINAL_GDS): $(FINAL_GDS).sha256
	GDS_FILE=$(UNFILLED_GDS) DEF_FILE=$(FILL_DEF) FILLED_GDS_FILE=$@ LAYER_PROPERTIES=$(KIT_LAYER_PROPERTIES) \
	  klayout -zz -r flow/fill.py > $(FLOW_LOGS)/fill.log 2>&1 || { tail -20 $(FLOW_LOGS)/fill.log; exit 1; }

$(ROUTED_IMAGE).sha256: $(FINAL_GDS) flow/routed_image.py
$(ROUTED_IMAGE): $(ROUTED_IMAGE).sha256
	GDS_FILE=$(FINAL_GDS) IMAGE_FILE=$@ klayout -zz -r flow/routed_image.py > $(FLOW_LOGS)/routed_image.log 2>&1

# The README's picture is generated from the routed GDS and committed.
README_IMAGE ?= doc/images/difrx_routed.png

.PHONY: readme-image
readme-image: $(FINAL_GDS) flow/routed_image.py
	mkdir -p doc/images
	GDS_FILE=$< IMAGE_FILE=$(README_IMAGE) IMAGE_WIDTH=640 \
	  klayout -zz -r flow/routed_image.py > $(FLOW_LOGS)/readme_image.log 2>&1

# =============================================================================
# Checks
# =============================================================================

.PHONY: check-floorplan check-floorplan-cases flow-cases early

# The floorplan check takes the level's macro targets, settings and limits.
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --level $(LEVEL) \
                    --config flow/config.mk $(LEVEL_CONFIG) --limits signoff/$(LEVEL).limits.toml
ifeq ($(LEVEL),difrx_m4)
FLOORPLAN_CASES = tests/cases/floorplan_m4
else
FLOORPLAN_CASES = tests/cases/floorplan
endif

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF) --synth-report $(FLOW_BUILD)/synth/units.rpt

check-floorplan-cases:
	$(FLOORPLAN_CHECK) --self-test $(FLOORPLAN_CASES)

early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(PLACED_DEF)

# Layout checks of the routed block
UTILIZATION_MAX = 65
LAYOUT_LEFS     = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

.PHONY: clock-report check-utilization check-topmetal2 check-layout layout-cases

clock-report: $(LAYOUT_DEF) $(SLOW_SPEF) $(FAST_SPEF)
	CLOCK_CORNER=fast CLOCK_REPORT=$(FLOW_REPORTS)/clock_fast.rpt DEF_FILE=$(LAYOUT_DEF) \
	  SPEF_FILE=$(FAST_SPEF) openroad -exit scripts/clock_report.tcl > $(FLOW_LOGS)/clock_fast.log 2>&1
	CLOCK_CORNER=slow CLOCK_REPORT=$(FLOW_REPORTS)/clock_slow.rpt DEF_FILE=$(LAYOUT_DEF) \
	  SPEF_FILE=$(SLOW_SPEF) openroad -exit scripts/clock_report.tcl > $(FLOW_LOGS)/clock_slow.log 2>&1 \
	  || { cat $(FLOW_REPORTS)/clock_slow.rpt; exit 1; }
	cat $(FLOW_REPORTS)/clock_slow.rpt

# Reports for the integration notes and run records, not judged: the
# div_sync window at the pins, the scan_clk tree in shift and the worst
# capture paths between the functional trees
.PHONY: port-window clock-report-shift capture-report

# The open timer took over ten minutes for each search between two trees,
# so the layout tool's timer runs it.
CAPTURE_REPORTS   = $(FLOW_REPORTS)/capture_slow.rpt $(FLOW_REPORTS)/capture_fast.rpt
CAPTURE_SPEF_slow = $(SLOW_SPEF)
CAPTURE_SPEF_fast = $(FAST_SPEF)

capture-report: $(CAPTURE_REPORTS)
	head -24 $(CAPTURE_REPORTS)

$(FLOW_REPORTS)/capture_%.rpt: export CAPTURE_CORNER = $*
$(FLOW_REPORTS)/capture_%.rpt: export CAPTURE_REPORT = $@
$(FLOW_REPORTS)/capture_%.rpt: export SPEF_FILE      = $(CAPTURE_SPEF_$*)
$(FLOW_REPORTS)/capture_%.rpt: export DEF_FILE       = $(LAYOUT_DEF)
$(FLOW_REPORTS)/capture_%.rpt: $(LAYOUT_DEF) $(SLOW_SPEF) $(FAST_SPEF) $(CAPTURE_SDC_FILE) \
                               scripts/capture_paths.tcl
	mkdir -p $(FLOW_REPORTS)
	$(call layout,scripts/capture_paths.tcl,$(FLOW_LOGS)/capture_$*.log)

port-window: $(LAYOUT_DEF) $(SLOW_SPEF) $(FAST_SPEF)
	mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	WINDOW_CORNER=slow WINDOW_REPORT=$(FLOW_REPORTS)/div_sync_slow.rpt DEF_FILE=$(LAYOUT_DEF) \
	  SPEF_FILE=$(SLOW_SPEF) openroad -exit scripts/port_window.tcl > $(FLOW_LOGS)/div_sync_slow.log 2>&1
	WINDOW_CORNER=fast WINDOW_REPORT=$(FLOW_REPORTS)/div_sync_fast.rpt DEF_FILE=$(LAYOUT_DEF) \
	  SPEF_FILE=$(FAST_SPEF) openroad -exit scripts/port_window.tcl > $(FLOW_LOGS)/div_sync_fast.log 2>&1
	cat $(FLOW_REPORTS)/div_sync_slow.rpt $(FLOW_REPORTS)/div_sync_fast.rpt

clock-report-shift: $(LAYOUT_DEF) $(SLOW_SPEF) $(FAST_SPEF)
	mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	CLOCK_MODE=shift CLOCK_REPORT=$(FLOW_REPORTS)/clock_shift.rpt DEF_FILE=$(LAYOUT_DEF) \
	  SPEF_FILE=$(SLOW_SPEF) openroad -exit scripts/clock_report.tcl > $(FLOW_LOGS)/clock_shift.log 2>&1
	cat $(FLOW_REPORTS)/clock_shift.rpt

check-utilization: $(LAYOUT_DEF)
	$(PYTHON) scripts/check_utilization.py --def $(LAYOUT_DEF) --lef $(LAYOUT_LEFS) \
	  --max-pct $(UTILIZATION_MAX)

check-topmetal2: $(LAYOUT_GDS)
	$(PYTHON) scripts/check_topmetal2.py $(LAYOUT_GDS)

check-layout: clock-report check-utilization check-topmetal2 check-footprint link-reset-timing

# Paths from the clk_core link reset through the reset pins' clear arcs into
# the registers that rst_mac_n keeps, which the timer leaves out by default,
# at both corners, and the order in which rst_mac_n reaches the clk_core
# link synchronizer and the toggles that the clk_mac side clears.
.PHONY: link-reset-timing link-reset-timing-cases
LINK_RESET_REPORTS = $(foreach mode,timing order,$(foreach corner,slow fast,$(FLOW_REPORTS)/link_reset_$(mode)_$(corner).rpt))

# $(call link_reset,MODE,CORNER,SPEF,REPORT,INPUT)
link_reset = LINK_MODE=$(1) LINK_CORNER=$(2) SPEF_FILE=$(3) LINK_REPORT=$(4) $(5) \
               openroad -no_splash -exit scripts/link_reset_timing.tcl

# $(call link_reset_layout,MODE,CORNER,SPEF)
define link_reset_layout
	$(call link_reset,$(1),$(2),$(3),$(FLOW_REPORTS)/link_reset_$(1)_$(2).rpt,DEF_FILE=$(LAYOUT_DEF)) \
	  > $(FLOW_LOGS)/link_reset_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(FLOW_LOGS)/link_reset_$(1)_$(2).log; exit 1; }
endef

link-reset-timing: $(LAYOUT_DEF) $(SLOW_SPEF) $(FAST_SPEF) scripts/link_reset_timing.tcl
	mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	$(call link_reset_layout,timing,slow,$(SLOW_SPEF))
	$(call link_reset_layout,timing,fast,$(FAST_SPEF))
	$(call link_reset_layout,order,slow,$(SLOW_SPEF))
	$(call link_reset_layout,order,fast,$(FAST_SPEF))
	cat $(LINK_RESET_REPORTS)

# The previous link reset, which rst_mac_n cleared at once, in a netlist
# synthesized from a copy of the RTL
LINK_RESET_CASE = $(FLOW_BUILD)/link-reset-case

link-reset-timing-cases: scripts/link_reset_timing.tcl tests/cases/bench/link_reset_at_once.patch
	rm -rf $(LINK_RESET_CASE)
	mkdir -p $(LINK_RESET_CASE)
	cp --parents $(RTL_SOURCES) $(LINK_RESET_CASE)
	patch -s -p1 -d $(LINK_RESET_CASE) < tests/cases/bench/link_reset_at_once.patch
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(LINK_RESET_CASE)/flow \
	  SYNTH_NETLIST=$(LINK_RESET_CASE)/difrx.v RTL_SOURCES="$(addprefix $(LINK_RESET_CASE)/,$(RTL_SOURCES))" \
	  > $(LINK_RESET_CASE)/synth.log 2>&1 || { tail -20 $(LINK_RESET_CASE)/synth.log; exit 1; }
	$(call expect_failure,$(LINK_RESET_CASE)/timing.log,rst_mac_n clears the clk_core link synchronizer, \
	  $(call link_reset,timing,slow,,$(LINK_RESET_CASE)/timing.rpt,NETLIST_FILE=$(LINK_RESET_CASE)/difrx.v))
	$(call expect_failure,$(LINK_RESET_CASE)/order.log,does not reach the data input, \
	  $(call link_reset,order,slow,,$(LINK_RESET_CASE)/order.rpt,NETLIST_FILE=$(LINK_RESET_CASE)/difrx.v))
	@echo "link reset cases: the previous link reset was stopped by both checks"

# The footprint written from the block's LEF must equal the record that the
# outline and pins were taken from, release 1.2's.
FOOTPRINT_OUTPUT = $(VIEWS_DIR)/checks/footprint.txt

.PHONY: check-footprint
check-footprint: $(VIEW_LEF) scripts/footprint.py $(FOOTPRINT_RECORD)
	mkdir -p $(dir $(FOOTPRINT_OUTPUT))
	$(PYTHON) scripts/footprint.py --lef $(VIEW_LEF) --output $(FOOTPRINT_OUTPUT)
	grep -v '^#' $(FOOTPRINT_RECORD) > $(FOOTPRINT_OUTPUT).expected
	grep -v '^#' $(FOOTPRINT_OUTPUT) > $(FOOTPRINT_OUTPUT).measured
	diff $(FOOTPRINT_OUTPUT).expected $(FOOTPRINT_OUTPUT).measured \
	  || { echo "$(VIEW_LEF): the footprint differs from $(FOOTPRINT_RECORD)"; exit 1; }

# Bad inputs that the layout checks must stop. The clock case builds the
# trees again, without delay lines, from this build's stitched layout.
LAYOUT_CASES = $(FLOW_BUILD)/layout-cases
FOOTPRINT_CASE ?= tests/cases/footprint/move_one_pin.sed
CLOCK_CASE   = $(LAYOUT_CASES)/no_delay_line

layout-cases: $(STITCHED_DB) $(FINAL_DEF) $(VIEW_LEF)
	rm -rf $(LAYOUT_CASES)
	mkdir -p $(CLOCK_CASE)/results
	cp $(STITCHED_DB) $(CLOCK_CASE)/results/
	$(MAKE) --no-print-directory -f Makefile -f tests/cases/clock/no_delay_line.mk final \
	  FLOW_BUILD=$(CLOCK_CASE) -o $(CLOCK_CASE)/results/stitched.odb > $(CLOCK_CASE).build.log 2>&1
	$(call expect_failure,$(CLOCK_CASE).log,outside 2.2 to 2.7, \
	  $(MAKE) --no-print-directory clock-report FLOW_BUILD=$(CLOCK_CASE) \
	    LAYOUT_DEF=$(CLOCK_CASE)/results/final.def VIEWS_DIR=$(CLOCK_CASE)/views \
	    -o $(CLOCK_CASE)/results/final.def)
	sed -f $(FOOTPRINT_CASE) $(VIEW_LEF) > $(LAYOUT_CASES)/moved_pin.lef
	if cmp -s $(VIEW_LEF) $(LAYOUT_CASES)/moved_pin.lef; then echo "$(FOOTPRINT_CASE) moved no pin"; exit 1; fi
	$(call expect_failure,$(LAYOUT_CASES)/footprint.log,the footprint differs, \
	  $(MAKE) --no-print-directory check-footprint VIEW_LEF=$(LAYOUT_CASES)/moved_pin.lef \
	    FOOTPRINT_OUTPUT=$(LAYOUT_CASES)/moved_pin_footprint.txt -o $(LAYOUT_CASES)/moved_pin.lef)
	$(PYTHON) tests/cases/gds/topmetal2_strap.py $(LAYOUT_CASES)/topmetal2_strap.gds
	$(call expect_failure,$(LAYOUT_CASES)/topmetal2.log,shapes on TopMetal2, \
	  $(PYTHON) scripts/check_topmetal2.py $(LAYOUT_CASES)/topmetal2_strap.gds)
	$(call expect_failure,$(LAYOUT_CASES)/utilization.log,is over, \
	  $(PYTHON) scripts/check_utilization.py --def tests/cases/utilization/overfull.def \
	    --lef $(LAYOUT_LEFS) --max-pct $(UTILIZATION_MAX))
	$(MAKE) --no-print-directory link-reset-timing-cases
	@echo "layout cases: every bad input was stopped for its own reason"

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
# Hand-off views
# =============================================================================

VIEW_CORNERS   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES     = func shift capture
VIEW_NETLIST   = $(VIEWS_DIR)/$(DESIGN_NAME).v
VIEW_CHIP_SDC  = $(VIEWS_DIR)/$(DESIGN_NAME)_chip.sdc
VIEW_LIBS      = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEW_SPEFS     = $(CORNER_SPEFS)
VIEW_SDCS      = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
                   $(VIEWS_DIR)/$(mode)_$(corner).sdc))
VIEW_SPARES    = $(VIEWS_DIR)/$(DESIGN_NAME)_spare_cells.txt
VIEW_CHAINS    = $(VIEWS_DIR)/$(DESIGN_NAME)_scan_chains.txt
VIEW_COPIES    = $(VIEW_NETLIST) $(VIEWS_DIR)/$(DESIGN_NAME).gds $(VIEW_CHIP_SDC) \
                 $(VIEWS_DIR)/clock_slow.rpt $(VIEWS_DIR)/clock_fast.rpt $(VIEW_SPARES) $(VIEW_CHAINS)
VIEW_CHECKS    = $(VIEWS_DIR)/checks

export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(ROB_MACRO)_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(COEF_MACRO)_typ_1p20V_25C.lib

# $(call view_libraries,CORNER): the cells' and macros' Liberty of a corner
view_libraries = $(if $(filter slow_%,$(1)),$(SLOW_LIB_FILES), \
                   $(if $(filter fast_%,$(1)),$(FAST_LIB_FILES),$(TYP_LIB_FILES)))

# Timing sessions of the open timer, one thread each
VIEW_STA = sta -no_splash -threads $(VIEW_THREADS) -exit

# $(call view_session,LOG,SETTINGS,SCRIPT): one session, its log shown without warnings
view_session = ( $(2) $(VIEW_STA) $(3) > $(1) 2>&1; status=$$?; grep -v '^Warning' $(1); exit $$status )

.PHONY: views
views: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_COPIES)

# One session for each corner and one for the abstract, one thread each
export VIEW_CORNER VIEW_LIBERTY VIEW_ABSTRACT VIEW_SDC VIEW_DEF VIEW_SPEF VIEW_THREADS
VIEW_THREADS   = 1

# Parasitics of every corner from one extraction of the final layout,
# scaled as sign-off scales them. OpenROAD extracts them, because the
# router's own extraction gives other values than sign-off's.
$(VIEWS_DIR)/work/parasitics.sha256: $(LAYOUT_DEF) flow/extract_corners.tcl
$(VIEW_SPEFS) &: $(VIEWS_DIR)/work/parasitics.sha256
	mkdir -p $(VIEWS_DIR)/logs
	VIEW_DEF=$(LAYOUT_DEF) VIEW_SPEF_STEM=$(VIEWS_DIR)/$(DESIGN_NAME) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  openroad -no_splash -no_init -threads $(VIEW_THREADS) -exit flow/extract_corners.tcl \
	  > $(VIEWS_DIR)/logs/extract.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/extract.log; exit 1; }

# Each timing model from its own corner's parasitics
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: VIEW_CORNER  = $*
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: VIEW_LIBERTY = $@
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: VIEW_SDC     = $(VIEWS_DIR)/work/func_$*.sdc
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: VIEW_DEF     = $(LAYOUT_DEF)
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: VIEW_SPEF    = $(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef
$(VIEW_LIBS:=.sha256): $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib.sha256: $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef \
                       $(LAYOUT_DEF) $(SDC_FILE) flow/views.tcl
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib.sha256
	mkdir -p $(VIEWS_DIR)/work
	$(call layout,flow/views.tcl,$(VIEWS_DIR)/logs/$*.log)

$(VIEW_LEF): VIEW_CORNER   = typ_1p20V_25C
$(VIEW_LEF): VIEW_ABSTRACT = $@
$(VIEW_LEF): VIEW_DEF      = $(LAYOUT_DEF)
$(VIEW_LEF).sha256: $(LAYOUT_DEF) flow/views.tcl
$(VIEW_LEF): $(VIEW_LEF).sha256
	$(call layout,flow/views.tcl,$(VIEWS_DIR)/logs/abstract.log)

# The routed netlist is written with the final DEF.
$(VIEW_NETLIST).sha256: $(LAYOUT_DEF)
$(VIEW_NETLIST): $(VIEW_NETLIST).sha256
	mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_NETLIST) $@

$(VIEWS_DIR)/$(DESIGN_NAME).gds.sha256: $(LAYOUT_GDS)
$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(VIEWS_DIR)/$(DESIGN_NAME).gds.sha256
	mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_GDS) $@

# Spare cells with their kinds and places, for metal-only fixes
$(VIEW_SPARES).sha256: $(LAYOUT_DEF)
$(VIEW_SPARES): $(VIEW_SPARES).sha256
	mkdir -p $(VIEWS_DIR)
	cp $(dir $(LAYOUT_DEF))spare_cells.txt $@

# Scan chains with each flop's order and clock tree
$(VIEW_CHAINS).sha256: $(LAYOUT_DEF)
$(VIEW_CHAINS): $(VIEW_CHAINS).sha256
	mkdir -p $(VIEWS_DIR)
	cp $(dir $(LAYOUT_DEF))scan_chains.txt $@

$(VIEW_CHIP_SDC).sha256: constraints/chip.sdc
$(VIEW_CHIP_SDC): $(VIEW_CHIP_SDC).sha256
	mkdir -p $(VIEWS_DIR)
	cp constraints/chip.sdc $@

# Stand-alone constraints of each mode at each corner, in which the port
# budgets' reference registers are replaced by their clock arrivals
define view_sdc_rule
$(VIEWS_DIR)/$(1)_$(2).sdc.sha256: $(MODE_SDC_$(1)) $(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef \
                                   $(VIEW_NETLIST) scripts/write_standalone_sdc.tcl
$(VIEWS_DIR)/$(1)_$(2).sdc: $(VIEWS_DIR)/$(1)_$(2).sdc.sha256
	mkdir -p $(VIEWS_DIR)/work $(VIEWS_DIR)/logs
	VIEW_CORNER=$(2) VIEW_SOURCE_SDC=$(MODE_SDC_$(1)) VIEW_OUTPUT_SDC=$$@ \
	VIEW_LIB_FILES="$(call view_libraries,$(2))" VIEW_NETLIST=$(VIEW_NETLIST) \
	VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef VIEW_SLACKS=$(VIEWS_DIR)/work/$(1)_$(2).slacks \
	  $(VIEW_STA) scripts/write_standalone_sdc.tcl > $(VIEWS_DIR)/logs/$(1)_$(2)_sdc.log 2>&1 \
	  || { grep -v ^Warning $(VIEWS_DIR)/logs/$(1)_$(2)_sdc.log | tail -20; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_sdc_rule,$(mode),$(corner)))))

# The clock report fails where a slow-corner target is missed. Its reports
# are kept then, to be read.
.PRECIOUS: $(FLOW_REPORTS)/clock_slow.rpt $(FLOW_REPORTS)/clock_fast.rpt
$(FLOW_REPORTS)/clock_reports.sha256: $(LAYOUT_DEF) $(SLOW_SPEF) $(FAST_SPEF) scripts/clock_report.tcl
$(FLOW_REPORTS)/clock_slow.rpt $(FLOW_REPORTS)/clock_fast.rpt &: $(FLOW_REPORTS)/clock_reports.sha256
	$(MAKE) --no-print-directory clock-report -o $(LAYOUT_DEF) -o $(SLOW_SPEF) -o $(FAST_SPEF)

$(VIEWS_DIR)/clock_slow.rpt.sha256: $(FLOW_REPORTS)/clock_slow.rpt
$(VIEWS_DIR)/clock_fast.rpt.sha256: $(FLOW_REPORTS)/clock_fast.rpt
$(VIEWS_DIR)/clock_%.rpt: $(VIEWS_DIR)/clock_%.rpt.sha256
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_REPORTS)/$(@F) $@

# Checks of the views

.PHONY: views-check model-arcs views-sdc-check chip-ports views-cases
views-check: model-arcs views-sdc-check chip-ports

# Port arcs of each model against the routed netlist with the same corner's
# parasitics
VIEW_ARC_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/arcs_netlist_$(corner).tsv \
                   $(VIEW_CHECKS)/arcs_model_$(corner).tsv)

$(VIEW_CHECKS)/arcs_netlist_%.tsv: $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(VIEW_NETLIST) \
                                   $(SDC_FILE) scripts/model_arcs.tcl
	mkdir -p $(@D)
	ARC_SOURCE=netlist ARC_LIB_FILES="$(call view_libraries,$*)" ARC_NETLIST=$(VIEW_NETLIST) \
	ARC_SDC=$(SDC_FILE) ARC_SPEF=$< ARC_OUTPUT=$@ \
	  $(VIEW_STA) scripts/model_arcs.tcl > $(basename $@).log 2>&1 \
	  || { grep -v ^Warning $(basename $@).log | tail -20; exit 1; }

$(VIEW_CHECKS)/arcs_model_%.tsv: $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(VIEW_NETLIST) scripts/model_arcs.tcl
	mkdir -p $(@D)
	ARC_SOURCE=model ARC_LIB_FILES="$(call view_libraries,$*)" ARC_MODEL=$< \
	ARC_NETLIST=$(VIEW_NETLIST) ARC_WORK=$(@D) ARC_OUTPUT=$@ \
	  $(VIEW_STA) scripts/model_arcs.tcl > $(basename $@).log 2>&1 \
	  || { grep -v ^Warning $(basename $@).log | tail -20; exit 1; }

model-arcs: $(VIEW_ARC_FILES) scripts/compare_model_arcs.tcl
	$(foreach corner,$(VIEW_CORNERS), \
	  tclsh scripts/compare_model_arcs.tcl $(corner) $(VIEW_CHECKS)/arcs_netlist_$(corner).tsv \
	    $(VIEW_CHECKS)/arcs_model_$(corner).tsv &&) true

# Stand-alone constraints read with the routed netlist at their corner
views-sdc-check: $(VIEW_SDCS) $(VIEW_SPEFS) $(VIEW_NETLIST) scripts/check_standalone_sdc.tcl
	mkdir -p $(VIEW_CHECKS)
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	  $(call view_session,$(VIEW_CHECKS)/sdc_$(mode)_$(corner).log, \
	    VIEW_CHECK_SDC=$(VIEWS_DIR)/$(mode)_$(corner).sdc VIEW_NETLIST=$(VIEW_NETLIST) \
	    VIEW_LIB_FILES="$(call view_libraries,$(corner))" \
	    VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef \
	    VIEW_SLACKS=$(VIEWS_DIR)/work/$(mode)_$(corner).slacks, \
	    scripts/check_standalone_sdc.tcl) &&)) true

# Divided-clock ports in a small chip, with the chip constraints of the views
CHIP_CASE = tests/cases/chip

chip-ports: $(VIEW_LIBS) $(VIEW_CHIP_SDC) scripts/check_chip_ports.tcl
	mkdir -p $(VIEW_CHECKS)
	$(foreach corner,$(VIEW_CORNERS), \
	  $(call view_session,$(VIEW_CHECKS)/chip_$(corner).log, \
	    CHIP_LIB_FILES="$(call view_libraries,$(corner))" \
	    CHIP_MODEL=$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib CHIP_NETLIST=$(CHIP_CASE)/chip.v \
	    CHIP_SDC=$(CHIP_CASE)/chip.sdc CHIP_FRAGMENT=$(VIEW_CHIP_SDC), \
	    scripts/check_chip_ports.tcl) &&) true

# Bad inputs that the checks of the views must stop: a model of another
# corner, constraints that still source sign-off's procedures, an output
# left without a budget, a spare flop clocked from a data input, and a chip
# session without the divided clocks' phase
VIEW_CASES   = $(VIEW_CHECKS)/cases
VIEW_BAD_SDC = $(VIEW_CASES)/func_slow_1p08V_125C.sdc

views-cases: $(VIEW_ARC_FILES) $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_NETLIST)
	rm -rf $(VIEW_CASES)
	mkdir -p $(VIEW_CASES)
	$(call expect_failure,$(VIEW_CASES)/wrong_corner.log,differs by more than, \
	  tclsh scripts/compare_model_arcs.tcl slow_1p08V_125C \
	    $(VIEW_CHECKS)/arcs_netlist_slow_1p08V_125C.tsv $(VIEW_CHECKS)/arcs_model_typ_1p20V_25C.tsv)
	$(call expect_failure,$(VIEW_CASES)/sourced.log,reads from outside the views, \
	  VIEW_CHECK_SDC=$(SDC_FILE) VIEW_LIB_FILES="$(SLOW_LIB_FILES)" VIEW_NETLIST=$(VIEW_NETLIST) \
	  VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_slow_1p08V_125C.spef \
	    $(VIEW_STA) scripts/check_standalone_sdc.tcl)
	sed -f tests/cases/views/drop_ready_budget.sed $(VIEWS_DIR)/func_slow_1p08V_125C.sdc > $(VIEW_BAD_SDC)
	$(call expect_failure,$(VIEW_CASES)/no_budget.log,missing set_output_delay, \
	  VIEW_CHECK_SDC=$(VIEW_BAD_SDC) VIEW_LIB_FILES="$(SLOW_LIB_FILES)" VIEW_NETLIST=$(VIEW_NETLIST) \
	  VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_slow_1p08V_125C.spef \
	    $(VIEW_STA) scripts/check_standalone_sdc.tcl)
	sed -f tests/cases/views/spare_clock_on_data.sed $(VIEW_NETLIST) > $(VIEW_CASES)/spare_clock.v
	$(call expect_failure,$(VIEW_CASES)/spare_clock.log,unclocked register pin spare_00_sdfrbp_0/CLK, \
	  VIEW_CHECK_SDC=$(VIEWS_DIR)/func_slow_1p08V_125C.sdc VIEW_LIB_FILES="$(SLOW_LIB_FILES)" \
	  VIEW_NETLIST=$(VIEW_CASES)/spare_clock.v VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_slow_1p08V_125C.spef \
	    $(VIEW_STA) scripts/check_standalone_sdc.tcl)
	$(call expect_failure,$(VIEW_CASES)/no_phase.log,wrong edge relation, \
	  CHIP_LIB_FILES="$(SLOW_LIB_FILES)" CHIP_MODEL=$(VIEWS_DIR)/$(DESIGN_NAME)_slow_1p08V_125C.lib \
	  CHIP_NETLIST=$(CHIP_CASE)/chip.v CHIP_SDC=$(CHIP_CASE)/chip.sdc CHIP_FRAGMENT= \
	    $(VIEW_STA) scripts/check_chip_ports.tcl)
	@echo "views cases: every bad input was stopped for its own reason"

# =============================================================================
# Continuous integration
# =============================================================================

# The layout subset runs through placement. A constraint that matches
# nothing stops synthesis and the early sign-off run, an unconstrained
# endpoint the placement step and the early run, an illegal macro the
# floorplan check and the placer, and an open or unreached supply pin the grid
# checks of the floorplan and placement steps.
.PHONY: ci-place ci

# The derivative's layout subset (make m4-ci-place) builds through its own
# placement and leaves out the flow cases, whose bad inputs are the block's.
ifeq ($(LEVEL),difrx_m4)
ci-place: place check-floorplan-cases check-floorplan early
else
ci-place: check-floorplan-cases flow-cases check-floorplan early
endif

ci: ci-function ci-place equiv equiv-cases model-check bench-latency bench-cases \
    m4-ci m4-ci-place

# =============================================================================
# Sign-off
# =============================================================================

# The whole sign-off rebuilds the layout to GDS, runs the project's own
# checks, among them the testbench runs too long for CI, and then the
# sign-off command. Run it as make -k signoff, so that
# a failing own check does not hide the command's verdict. SIGNOFF_FLAGS
# passes options such as --record. The block's part and the derivative's
# part are targets of their own, which make -j2 runs side by side.
.PHONY: signoff signoff-block signoff-checks signoff-run

signoff: signoff-block signoff-m4

signoff-block: signoff-checks signoff-run

# The derivative's simulation checks run its patched benches with the read
# check. The block's bench cases patch the block's RTL, and its settling
# runs are the model's and the unchanged units', so they run once, there.
ifeq ($(LEVEL),difrx_m4)
signoff-checks: check-layout layout-cases scan-shift scan-shift-cases \
                m4-sim-checks m4-four-state-netlist \
                reset-sweeps late-saturation random-start capture-report metal-eco-cases
else
signoff-checks: check-layout layout-cases scan-shift scan-shift-cases \
                four-state four-state-cases four-state-netlist \
                reset-sweeps late-saturation random-start bench-latency bench-cases \
                loop-settling loop-settling-rtl capture-report metal-eco-cases
endif

signoff-run: $(LAYOUT_GDS) views
	$(SIGNOFF) run signoff/$(LEVEL).toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# Lock, design, bench, coverage and mutants of the sign-off command, in a folder of
# their own so that a whole sign-off run elsewhere keeps its reports
.PHONY: ci-function
ci-function:
	$(SIGNOFF) run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-function-$(LEVEL)

# =============================================================================
# Fill and timing
# =============================================================================

# The flow and sign-off extract the DEF, which carries no fill. Magic
# extracts a labelled copy of the GDS with and without fill, each net's
# change of capacitance is added to the sign-off corners' parasitics, and the
# worst setup and hold paths are timed with and without it. It runs outside
# CI and the whole sign-off, in about half an hour.
FILL_TIMING  ?= build/fill-timing
FILL_MODES    = func shift capture
FILL_CORNERS  = slow_1p08V_125C fast_1p32V_m40C
FILL_KINDS    = unfilled floating grounded
FILL_REPORTS  = $(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS), \
                  $(foreach kind,$(FILL_KINDS),$(FILL_TIMING)/sta/$(mode)_$(corner)_$(kind).txt)))
# The conceal multiplier's products 4 and 5 had the smallest setup margin
# with fill in the 2.0 base, and are reported on their own.
FILL_FAMILY_NAME    = prod45
FILL_FAMILY_PATTERN = ^u_conceal/product\\?\[[45]\\?\]
MAGIC        ?= magic
MAGIC_RC      = $(PDK_ROOT)/ihp-sg13g2/libs.tech/magic/ihp-sg13g2.magicrc

.PHONY: fill-timing fill-timing-cases
fill-timing: fill-timing-cases $(FILL_TIMING)/fill_timing.rpt \
             $(FILL_TIMING)/clock_floating_slow.rpt $(FILL_TIMING)/clock_grounded_slow.rpt
	cat $(FILL_TIMING)/fill_capacitance.rpt $(FILL_TIMING)/fill_timing.rpt
	head -8 $(FILL_TIMING)/clock_floating_slow.rpt $(FILL_TIMING)/clock_grounded_slow.rpt

# Bad inputs that the measurement must stop, and two nets whose result is
# known. With the fill grounded, net_a grows from 10 to 12 fF, part of it
# through a cell pin that is merged into it, so its SPEF total goes from
# 0.010 to 0.012 and its ground capacitances grow by a quarter. With the
# fill floating, it falls to 9.43 fF, since its own ground capacitance
# falls by 1 fF and the fill shape adds 0.93 fF in series.
FILL_CASES = $(FILL_TIMING)/cases
FILL_CASE_SPEF = $(PYTHON) scripts/fill_spef.py --labels tests/cases/fill/two_nets.labels \
                   --unfilled tests/cases/fill/unfilled.ext --spef tests/cases/fill/two_nets.spef \
                   --floating $(FILL_CASES)/floating.spef --grounded $(FILL_CASES)/grounded.spef \
                   --report $(FILL_CASES)/two_nets.rpt

fill-timing-cases: $(UNFILLED_GDS) $(LAYOUT_DEF) scripts/fill_labels.py scripts/fill_spef.py
	rm -rf $(FILL_CASES)
	$(call expect_failure,$(FILL_CASES)/unfilled_as_filled.log,which should be filled, \
	  FILL_SOURCE_GDS=$(UNFILLED_GDS) FILL_OUTPUT_GDS=$(FILL_CASES)/bad.gds FILL_DEF=$(LAYOUT_DEF) \
	  FILL_LABELS=$(FILL_CASES)/bad.labels FILL_KIND=filled klayout -zz -r scripts/fill_labels.py)
	$(call expect_failure,$(FILL_CASES)/unlabelled.log,labels not found, \
	  $(FILL_CASE_SPEF) --filled tests/cases/fill/filled_unlabelled.ext)
	$(call expect_failure,$(FILL_CASES)/no_fill.log,no fill was seen, \
	  $(FILL_CASE_SPEF) --filled tests/cases/fill/unfilled.ext)
	$(FILL_CASE_SPEF) --filled tests/cases/fill/filled.ext > $(FILL_CASES)/two_nets.log
	grep -qx '\*D_NET \*1 0.012' $(FILL_CASES)/grounded.spef
	grep -qx '1 u1:Y 0.005' $(FILL_CASES)/grounded.spef
	grep -qx '\*D_NET \*2 0.008' $(FILL_CASES)/grounded.spef
	grep -qx '\*D_NET \*1 0.00943056' $(FILL_CASES)/floating.spef
	grep -qx '\*D_NET \*2 0.008' $(FILL_CASES)/floating.spef
	@echo "fill cases: the three bad inputs were stopped and the two nets came out as expected"

$(FILL_TIMING)/unfilled.gds: $(UNFILLED_GDS)
$(FILL_TIMING)/filled.gds: $(LAYOUT_GDS)
$(FILL_TIMING)/%.gds: $(LAYOUT_DEF) scripts/fill_labels.py
	mkdir -p $(FILL_TIMING)
	FILL_SOURCE_GDS=$(filter %.gds,$^) FILL_OUTPUT_GDS=$@ FILL_DEF=$(LAYOUT_DEF) \
	FILL_LABELS=$(FILL_TIMING)/$*.labels FILL_KIND=$* \
	  klayout -zz -r scripts/fill_labels.py > $(FILL_TIMING)/$*_labels.log 2>&1 \
	  || { tail -20 $(FILL_TIMING)/$*_labels.log; exit 1; }

# Magic ends with status 0 after most errors, so the extraction is judged
# by its output.
$(FILL_TIMING)/%/$(DESIGN_NAME).ext: $(FILL_TIMING)/%.gds scripts/fill_extract.tcl
	rm -rf $(FILL_TIMING)/$*
	mkdir -p $(FILL_TIMING)/$*
	cd $(FILL_TIMING)/$* && FILL_GDS=../$*.gds FILL_EXTRACT_DIR=. DESIGN_NAME=$(DESIGN_NAME) \
	  $(MAGIC) -dnull -noconsole -rcfile $(MAGIC_RC) $(abspath scripts/fill_extract.tcl) \
	  > extract.log 2>&1 || { tail -20 extract.log; exit 1; }
	grep -q '^cap ' $@

FILL_SPEFS = $(foreach model,floating grounded,$(foreach corner,$(FILL_CORNERS), \
               $(FILL_TIMING)/$(model)_$(corner).spef))

$(FILL_TIMING)/fill_capacitance.rpt $(FILL_SPEFS) &: $(FILL_TIMING)/unfilled/$(DESIGN_NAME).ext \
                                     $(FILL_TIMING)/filled/$(DESIGN_NAME).ext \
                                     $(SLOW_SPEF) $(FAST_SPEF) scripts/fill_spef.py
	cmp $(FILL_TIMING)/unfilled.labels $(FILL_TIMING)/filled.labels
	$(PYTHON) scripts/fill_spef.py --labels $(FILL_TIMING)/filled.labels \
	  --unfilled $(FILL_TIMING)/unfilled/$(DESIGN_NAME).ext --filled $(FILL_TIMING)/filled/$(DESIGN_NAME).ext \
	  --spef $(foreach corner,$(FILL_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef) \
	  --floating $(foreach corner,$(FILL_CORNERS),$(FILL_TIMING)/floating_$(corner).spef) \
	  --grounded $(foreach corner,$(FILL_CORNERS),$(FILL_TIMING)/grounded_$(corner).spef) \
	  --report $@ > /dev/null

# $(call fill_sta_rule,MODE,CORNER,KIND,SPEF)
define fill_sta_rule
$(FILL_TIMING)/sta/$(1)_$(2)_$(3).txt: $(4) $(FILL_TIMING)/fill_capacitance.rpt $(MODE_SDC_$(1)) \
                                       $(VIEW_NETLIST) scripts/fill_timing.tcl
	mkdir -p $(FILL_TIMING)/sta
	FILL_CORNER=$(2) FILL_REPORT=$$@ FILL_LIB_FILES="$(call view_libraries,$(2))" \
	FILL_NETLIST=$(VIEW_NETLIST) FILL_SDC=$(MODE_SDC_$(1)) FILL_SPEF=$(4) \
	FILL_FAMILY_NAME=$(FILL_FAMILY_NAME) FILL_FAMILY_PATTERN='$(FILL_FAMILY_PATTERN)' \
	  $(VIEW_STA) scripts/fill_timing.tcl > $(FILL_TIMING)/sta/$(1)_$(2)_$(3).log 2>&1 \
	  || { grep -v ^Warning $(FILL_TIMING)/sta/$(1)_$(2)_$(3).log | tail -20; exit 1; }
endef
$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS), \
  $(eval $(call fill_sta_rule,$(mode),$(corner),unfilled,$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)) \
  $(eval $(call fill_sta_rule,$(mode),$(corner),floating,$(FILL_TIMING)/floating_$(corner).spef)) \
  $(eval $(call fill_sta_rule,$(mode),$(corner),grounded,$(FILL_TIMING)/grounded_$(corner).spef))))

# Clock insertion at the slow corner with the fill's capacitance. The report
# ends with status 1 where a window is missed, so it is judged by its table.
$(FILL_TIMING)/clock_%_slow.rpt: $(FILL_TIMING)/fill_capacitance.rpt $(LAYOUT_DEF) scripts/clock_report.tcl
	CLOCK_CORNER=slow CLOCK_REPORT=$@ DEF_FILE=$(LAYOUT_DEF) SPEF_FILE=$(FILL_TIMING)/$*_slow_1p08V_125C.spef \
	  openroad -exit scripts/clock_report.tcl > $(FILL_TIMING)/clock_$*_slow.log 2>&1; \
	  grep -q '^clk_div4 ' $@ || { tail -20 $(FILL_TIMING)/clock_$*_slow.log; exit 1; }

$(FILL_TIMING)/fill_timing.rpt: $(FILL_REPORTS)
	{ echo "Worst slack and total negative slack (ns) without fill, and with the fill floating and grounded"; \
	  echo; \
	  printf '%-8s %-5s %-16s %9s %9s %9s %9s %9s %9s\n' mode check corner unfilled floating grounded \
	    tns tns_float tns_grnd; \
	  for mode in $(FILL_MODES); do for corner in $(FILL_CORNERS); do \
	    paste $(foreach kind,$(FILL_KINDS),$(FILL_TIMING)/sta/$${mode}_$${corner}_$(kind).txt) \
	    | awk -v mode=$$mode -v corner=$$corner \
	      '{ printf "%-8s %-5s %-16s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f\n", mode, $$1, corner, $$3, $$8, $$13, $$4, $$9, $$14 }'; \
	  done; done; } > $@

# Fill trials
# A trial fills the unfilled GDS with other keep-outs (flow/fill.py) and
# measures it as above, in a folder of its own. The unfilled extraction is
# copied there, since it does not change.
FILL_TRIAL_delivered = FILL_FAR_UM=1.0
FILL_TRIAL_narrow    = FILL_TRUNK_UM="3.0 2.0 1.0" FILL_LEAF_UM="1.5 0.75 0"
FILL_TRIAL_wide      = FILL_TRUNK_UM="6.0 4.0 3.0" FILL_LEAF_UM="3.0 1.5 1.0"

fill-trial-%: $(FILL_TIMING)/unfilled/$(DESIGN_NAME).ext $(UNFILLED_GDS) $(FINAL_DEF) flow/fill.py
	$(if $(FILL_TRIAL_$*),,$(error no fill trial named $*))
	mkdir -p build/fill-trial-$*
	$(FILL_TRIAL_$*) GDS_FILE=$(UNFILLED_GDS) DEF_FILE=$(FINAL_DEF) FILLED_GDS_FILE=build/fill-trial-$*/final.gds \
	LAYER_PROPERTIES=$(KIT_LAYER_PROPERTIES) klayout -zz -r flow/fill.py > build/fill-trial-$*/fill.log 2>&1 \
	  || { tail -20 build/fill-trial-$*/fill.log; exit 1; }
	cp -a $(FILL_TIMING)/unfilled $(FILL_TIMING)/unfilled.gds $(FILL_TIMING)/unfilled.labels build/fill-trial-$*/
	$(MAKE) --no-print-directory fill-timing FILL_TIMING=build/fill-trial-$* LAYOUT_GDS=build/fill-trial-$*/final.gds

# Hold paths into the endpoints that the fill brings near zero, split into
# launch, data and capture with and without the fill, at the fast corner in
# each mode. The endpoints are those under FILL_PATHS_BELOW in shift with
# the fill grounded.
FILL_PATHS          = $(FILL_TIMING)/paths
FILL_PATHS_BELOW    = 0.12
FILL_PATH_MODES     = shift capture func
FILL_PATH_CORNER    = fast_1p32V_m40C
FILL_PATH_REPORTS   = $(foreach mode,$(FILL_PATH_MODES),$(foreach kind,$(FILL_KINDS), \
                        $(FILL_PATHS)/$(mode)_$(kind).tsv))

# $(call fill_path_session,MODE,SPEF,REPORT,SETTINGS)
fill_path_session = $(4) FILL_CORNER=$(FILL_PATH_CORNER) FILL_LIB_FILES="$(FAST_LIB_FILES)" \
  FILL_NETLIST=$(VIEW_NETLIST) FILL_SDC=$(MODE_SDC_$(1)) FILL_SPEF=$(2) FILL_PATHS_REPORT=$(3) \
  $(VIEW_STA) scripts/fill_paths.tcl > $(basename $(3)).log 2>&1 \
  || { grep -v ^Warning $(basename $(3)).log | tail -20; exit 1; }

fill_path_spef = $(if $(filter unfilled,$(1)),$(FAST_SPEF),$(FILL_TIMING)/$(1)_$(FILL_PATH_CORNER).spef)

$(FILL_PATHS)/endpoints.txt: $(FILL_TIMING)/fill_capacitance.rpt $(VIEW_NETLIST) constraints/shift.sdc \
                             scripts/fill_paths.tcl
	mkdir -p $(FILL_PATHS)
	$(call fill_path_session,shift,$(call fill_path_spef,grounded),$(FILL_PATHS)/selection.tsv, \
	  FILL_PATHS_BELOW=$(FILL_PATHS_BELOW) FILL_PATHS_DETAIL=$(FILL_PATHS)/worst_shift_grounded.rpt)
	tail -n +2 $(FILL_PATHS)/selection.tsv | cut -f 1 > $@
	test -s $@

define fill_path_rule
$(FILL_PATHS)/$(1)_$(2).tsv: $(FILL_PATHS)/endpoints.txt $(FILL_TIMING)/fill_capacitance.rpt $(MODE_SDC_$(1))
	$$(call fill_path_session,$(1),$$(call fill_path_spef,$(2)),$$@, \
	  FILL_PATHS_ENDPOINTS=$(FILL_PATHS)/endpoints.txt FILL_PATHS_DETAIL=$(FILL_PATHS)/worst_$(1)_$(2).rpt)
endef
$(foreach mode,$(FILL_PATH_MODES),$(foreach kind,$(FILL_KINDS),$(eval $(call fill_path_rule,$(mode),$(kind)))))

.PHONY: fill-paths fill-cause
fill-paths: $(FILL_PATH_REPORTS)

# The nets of the worst shift path's capture clock, with their capacitance
# and their coupling to fill beside them and above or below, by layer
fill-cause: $(FILL_PATH_REPORTS)
	$(PYTHON) scripts/fill_cause.py --paths $(foreach kind,$(FILL_KINDS),$(FILL_PATHS)/worst_shift_$(kind).rpt) \
	  --spef $(foreach kind,$(FILL_KINDS),$(call fill_path_spef,$(kind))) --netlist $(VIEW_NETLIST) \
	  --def $(LAYOUT_DEF) --labels $(FILL_TIMING)/filled.labels --filled $(FILL_TIMING)/filled/$(DESIGN_NAME).ext \
	  --report $(FILL_PATHS)/cause_shift.rpt

# =============================================================================
# Reference model and protocol models
# =============================================================================

.PHONY: vectors model-check model loop-settling loop-settling-rtl

vectors:
	$(PYTHON) model/gen_vectors.py

# The model passes its own tests and writes the vectors of tb/vectors
# unchanged.
MODEL_VECTORS = build/model/vectors

model-check:
	$(PYTHON) model/test_model.py
	rm -rf $(MODEL_VECTORS)
	mkdir -p $(dir $(MODEL_VECTORS))
	$(PYTHON) model/gen_vectors.py --out $(MODEL_VECTORS) > $(MODEL_VECTORS).log 2>&1 \
	  || { tail -5 $(MODEL_VECTORS).log; exit 1; }
	diff -rq tb/vectors $(MODEL_VECTORS) || { echo "$(MODEL_VECTORS): differ from tb/vectors"; exit 1; }

model:
	bash model/murphi/run_models.sh

# The settling runs take about 25 s in the model and 40 s for each sender in
# the simulator, too long for CI and for the sign-off bench.
LOOP_LOGS = $(SIM_BUILD)/loop-settling

loop-settling:
	$(PYTHON) model/loop_settling.py

loop-settling-rtl: SIM_THREADS = 2
loop-settling-rtl: $(RTL_SOURCES) $(SIM_CELLS) $(BENCH_TB)
	$(call sim_pass,difrx_tb,$(LOOP_LOGS)/settle_fast.log, \
	  $(SIM_MODELS) $(RTL_SOURCES) $(BENCH_TB) +test=settle_fast +period_ns=8.333,BENCH PASS)
	$(call sim_pass,difrx_tb,$(LOOP_LOGS)/settle_slow.log, \
	  $(SIM_MODELS) $(RTL_SOURCES) $(BENCH_TB) +test=settle_slow +period_ns=8.333,BENCH PASS)
	grep -h 'INFO settle_.*: \(sender\|[0-9]* pairs\|means\)' $(LOOP_LOGS)/settle_*.log

# =============================================================================
# Housekeeping
# =============================================================================

# One layout script with the flow's settings: make layout-script SCRIPT=FILE
.PHONY: layout-script
layout-script:
	$(call layout,$(SCRIPT),$(FLOW_LOGS)/$(basename $(notdir $(SCRIPT))).log)

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs $(LAYOUT_CASES) \
	  $(METAL_ECO_BUILD) $(METAL_ECO_BUILD)-cases

# =============================================================================
# Metal-only fixes
# =============================================================================

# A change list applied to the final layout with the spare cells alone
include flow/metal_eco.mk

# =============================================================================
# Derivative
# =============================================================================

# The derivative difrx_m4, with four 1024x32 reorder-buffer macros
include m4/m4.mk
