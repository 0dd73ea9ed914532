# -----------------------------------------------------------------------------
# metal_eco.mk  Metal-only changes on the final layout
# -----------------------------------------------------------------------------

# =============================================================================
# Change and base
# =============================================================================

# A change list names the spare cells that a fix takes and the pins that it
# moves, in the rows of the test change that make metal-eco-cases writes.
METAL_ECO_CHANGES      ?=
METAL_ECO_BUILD        ?= build/metal-eco
METAL_ECO_RESULTS       = $(METAL_ECO_BUILD)/results
METAL_ECO_REPORTS       = $(METAL_ECO_BUILD)/reports
METAL_ECO_LOGS          = $(METAL_ECO_BUILD)/logs

# The base is the flow's final layout of this checkout. METAL_ECO_BASE names
# another, such as an earlier metal change's results/metal_eco, by the path
# of its DEF without .def. Its database and GDS lie beside the DEF under
# the same name, with the scan chain table and spare-cell list in the same
# folder, and METAL_ECO_BASE_GDS names a GDS of another name.
METAL_ECO_BASE         ?= $(basename $(FINAL_DEF))
METAL_ECO_BASE_DEF      = $(METAL_ECO_BASE).def
METAL_ECO_BASE_DB       = $(METAL_ECO_BASE).odb
METAL_ECO_BASE_GDS     ?= $(METAL_ECO_BASE).gds
METAL_ECO_BASE_UNFILLED = $(METAL_ECO_BASE)_unfilled.gds
METAL_ECO_BASE_CHAINS   = $(dir $(METAL_ECO_BASE))scan_chains.txt
METAL_ECO_BASE_SPARES   = $(dir $(METAL_ECO_BASE))spare_cells.txt

# Clock nets are routed on Metal1 and Metal2, so that the fill's keep-outs
# round them reach Metal4 at most, and every other changed net up to Metal4.
# Those layers and their vias are the masks that a change may alter, and
# their fill is redone.
METAL_ECO_CLOCK_LAYERS  ?= Metal1-Metal2
METAL_ECO_SIGNAL_LAYERS ?= Metal2-Metal4
METAL_ECO_MASKS         ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
METAL_ECO_FILL_LAYERS   ?= Metal1 Metal2 Metal3 Metal4

METAL_ECO_NETLIST_DB    = $(METAL_ECO_RESULTS)/metal_eco_netlist.odb
METAL_ECO_CHANGED_NETS  = $(METAL_ECO_RESULTS)/changed_nets.txt
METAL_ECO_ROUTE_DEFS    = $(METAL_ECO_RESULTS)/route_signal.def $(METAL_ECO_RESULTS)/route_clock.def
METAL_ECO_SIGNAL_DEF    = $(METAL_ECO_RESULTS)/signal.def
METAL_ECO_ROUTED_DEF    = $(METAL_ECO_RESULTS)/routed.def
METAL_ECO_DEF           = $(METAL_ECO_RESULTS)/metal_eco.def
METAL_ECO_UNFILLED_GDS  = $(METAL_ECO_RESULTS)/metal_eco_unfilled.gds
METAL_ECO_GDS           = $(METAL_ECO_RESULTS)/metal_eco.gds
METAL_ECO_CELLS_REPORT  = $(METAL_ECO_REPORTS)/cells.rpt
METAL_ECO_SETTINGS      = $(METAL_ECO_RESULTS)/settings.txt
METAL_ECO_FILL_WORK     = $(METAL_ECO_BUILD)/fill

METAL_ECO_COMPARE       = $(PYTHON) scripts/compare_gds_layers.py --layer-properties $(KIT_LAYER_PROPERTIES)

# Routing and fill layers that lie outside the masks
METAL_ECO_OUTSIDE       = $(filter-out $(METAL_ECO_MASKS), \
                            $(subst -, ,$(METAL_ECO_CLOCK_LAYERS) $(METAL_ECO_SIGNAL_LAYERS)) $(METAL_ECO_FILL_LAYERS))
METAL_ECO_CELLS         = $(PYTHON) flow/metal_eco_cells.py

# $(call metal_eco_fill,UNFILLED_GDS,DEF,LAYERS,FILLED_GDS,WORK)
metal_eco_fill = GDS_FILE=$(strip $(1)) DEF_FILE=$(strip $(2)) BASE_GDS_FILE=$(METAL_ECO_BASE_GDS) \
                 BASE_DEF_FILE=$(METAL_ECO_BASE_DEF) FILL_LAYERS="$(strip $(3))" FILLED_GDS_FILE=$(strip $(4)) \
                 FILL_WORK=$(strip $(5)) FILL_SCRIPT=flow/fill.py LAYER_PROPERTIES=$(KIT_LAYER_PROPERTIES) \
                 klayout -zz -r flow/metal_eco_fill.py

.PHONY: metal-eco-layout metal-eco-gds metal-eco-compare metal-eco-clock-report metal-eco-equiv \
        metal-eco-image metal-eco-cases

ifeq ($(strip $(METAL_ECO_CHANGES)),)

metal-eco-layout metal-eco-gds metal-eco-compare metal-eco-clock-report metal-eco-equiv metal-eco-image:
	@echo "$@: METAL_ECO_CHANGES names no change list, give one as in"
	@echo "  make $@ METAL_ECO_CHANGES=build/metal-eco-cases/lists/changes.txt METAL_ECO_BUILD=build/metal-eco-test"
	@exit 1

else

metal-eco-layout: $(METAL_ECO_DEF) $(METAL_ECO_CELLS_REPORT)
	cat $(METAL_ECO_RESULTS)/changes.log $(METAL_ECO_CELLS_REPORT) \
	  $(METAL_ECO_REPORTS)/timing_corners_metal_eco.rpt
metal-eco-gds: $(METAL_ECO_GDS)

$(METAL_ECO_CHANGES):
	@echo "no change list $@"; exit 1

# The base database and lists are written with the base DEF.
$(METAL_ECO_BASE_DB) $(METAL_ECO_BASE_CHAINS) $(METAL_ECO_BASE_SPARES): $(METAL_ECO_BASE_DEF)
	test -f $@

# The change list's name and the layers are a prerequisite by their content.
$(METAL_ECO_SETTINGS): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "changes $(METAL_ECO_CHANGES)" "clock $(METAL_ECO_CLOCK_LAYERS)" \
	  "signal $(METAL_ECO_SIGNAL_LAYERS)" "masks $(METAL_ECO_MASKS)" "fill $(METAL_ECO_FILL_LAYERS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# =============================================================================
# Layout
# =============================================================================

# Changed connections, from the change list
$(METAL_ECO_NETLIST_DB): private export METAL_ECO_BASE_DB     := $(METAL_ECO_BASE_DB)
$(METAL_ECO_NETLIST_DB): private export METAL_ECO_BASE_CHAINS := $(METAL_ECO_BASE_CHAINS)
$(METAL_ECO_NETLIST_DB): private export METAL_ECO_BASE_SPARES := $(METAL_ECO_BASE_SPARES)
$(METAL_ECO_NETLIST_DB): private export METAL_ECO_CHANGES     := $(METAL_ECO_CHANGES)
$(METAL_ECO_NETLIST_DB): private export METAL_ECO_RESULTS     := $(METAL_ECO_RESULTS)
$(METAL_ECO_NETLIST_DB): private export METAL_ECO_MASKS       := $(METAL_ECO_MASKS)
$(METAL_ECO_NETLIST_DB).sha256: $(METAL_ECO_BASE_DB) $(METAL_ECO_BASE_CHAINS) $(METAL_ECO_BASE_SPARES) \
                                $(METAL_ECO_CHANGES) $(METAL_ECO_SETTINGS) flow/metal_eco_netlist.tcl flow/load.tcl
$(METAL_ECO_NETLIST_DB): $(METAL_ECO_NETLIST_DB).sha256
	$(if $(METAL_ECO_OUTSIDE),echo "layers outside METAL_ECO_MASKS: $(sort $(METAL_ECO_OUTSIDE))"; exit 1)
	$(call layout,flow/metal_eco_netlist.tcl,$(METAL_ECO_LOGS)/netlist.log)

# Signal nets, then the clock nets around them, since a clock wire on Metal1
# can shut in the pin of a cell that a signal net must reach
$(METAL_ECO_RESULTS)/route_signal.def: private export METAL_ECO_ROUTE_DB     := $(METAL_ECO_NETLIST_DB)
$(METAL_ECO_RESULTS)/route_signal.def: private export METAL_ECO_ROUTE_KIND   := signal
$(METAL_ECO_RESULTS)/route_signal.def: private export METAL_ECO_ROUTE_LAYERS := $(METAL_ECO_SIGNAL_LAYERS)
$(METAL_ECO_RESULTS)/route_signal.def: private export METAL_ECO_ROUTE_PASS   := route_signal
$(METAL_ECO_RESULTS)/route_clock.def:  private export METAL_ECO_ROUTE_DB     := $(METAL_ECO_SIGNAL_DEF)
$(METAL_ECO_RESULTS)/route_clock.def:  private export METAL_ECO_ROUTE_KIND   := clock
$(METAL_ECO_RESULTS)/route_clock.def:  private export METAL_ECO_ROUTE_LAYERS := $(METAL_ECO_CLOCK_LAYERS)
$(METAL_ECO_RESULTS)/route_clock.def:  private export METAL_ECO_ROUTE_PASS   := route_clock
$(METAL_ECO_ROUTE_DEFS): private export METAL_ECO_CHANGED_NETS := $(METAL_ECO_CHANGED_NETS)
$(METAL_ECO_ROUTE_DEFS): private export METAL_ECO_RESULTS      := $(METAL_ECO_RESULTS)
$(METAL_ECO_RESULTS)/route_signal.def.sha256: $(METAL_ECO_NETLIST_DB) $(METAL_ECO_SETTINGS) flow/metal_eco_route.tcl
$(METAL_ECO_RESULTS)/route_clock.def.sha256: $(METAL_ECO_SIGNAL_DEF) $(METAL_ECO_SETTINGS) flow/metal_eco_route.tcl
$(METAL_ECO_RESULTS)/route_%.def: $(METAL_ECO_RESULTS)/route_%.def.sha256
	$(call layout,flow/metal_eco_route.tcl,$(METAL_ECO_LOGS)/route_$*.log)

$(METAL_ECO_SIGNAL_DEF).sha256: $(METAL_ECO_RESULTS)/route_signal.def flow/metal_eco_splice.py
$(METAL_ECO_SIGNAL_DEF): $(METAL_ECO_SIGNAL_DEF).sha256
	$(PYTHON) flow/metal_eco_splice.py --base $(METAL_ECO_RESULTS)/metal_eco_netlist.def \
	  --routed $(METAL_ECO_RESULTS)/route_signal.def --nets @$(METAL_ECO_RESULTS)/route_signal.nets --out $@

$(METAL_ECO_ROUTED_DEF).sha256: $(METAL_ECO_RESULTS)/route_clock.def flow/metal_eco_splice.py
$(METAL_ECO_ROUTED_DEF): $(METAL_ECO_ROUTED_DEF).sha256
	$(PYTHON) flow/metal_eco_splice.py --base $(METAL_ECO_SIGNAL_DEF) \
	  --routed $(METAL_ECO_RESULTS)/route_clock.def --nets @$(METAL_ECO_RESULTS)/route_clock.nets --out $@

# Checks, database, netlist, parasitics and timing of the changed layout
$(METAL_ECO_DEF): private export METAL_ECO_ROUTED_DEF := $(METAL_ECO_ROUTED_DEF)
$(METAL_ECO_DEF): private export METAL_ECO_CHANGES    := $(METAL_ECO_CHANGES)
$(METAL_ECO_DEF): private export METAL_ECO_RESULTS    := $(METAL_ECO_RESULTS)
$(METAL_ECO_DEF): private export FLOW_REPORTS         := $(METAL_ECO_REPORTS)
$(METAL_ECO_DEF).sha256: $(METAL_ECO_ROUTED_DEF) $(METAL_ECO_CHANGES) flow/metal_eco_final.tcl \
                         flow/eco_procs.tcl flow/extract_corners.tcl $(TIMING_SCRIPTS)
$(METAL_ECO_DEF): $(METAL_ECO_DEF).sha256
	mkdir -p $(METAL_ECO_REPORTS)
	$(call layout,flow/metal_eco_final.tcl,$(METAL_ECO_LOGS)/final.log)

# Cells, pins and outline against the base
$(METAL_ECO_CELLS_REPORT): $(METAL_ECO_DEF) $(METAL_ECO_BASE_DEF) flow/metal_eco_cells.py
	mkdir -p $(@D)
	$(METAL_ECO_CELLS) $(METAL_ECO_BASE_DEF) $(METAL_ECO_DEF) --report $@

# Insertion windows of the changed layout at the slow corner, judged
metal-eco-clock-report: $(METAL_ECO_DEF)
	CLOCK_CORNER=slow CLOCK_REPORT=$(METAL_ECO_REPORTS)/clock_slow.rpt DEF_FILE=$(METAL_ECO_DEF) \
	  SPEF_FILE=$(METAL_ECO_RESULTS)/metal_eco_slow.spef openroad -exit scripts/clock_report.tcl \
	  > $(METAL_ECO_LOGS)/clock_slow.log 2>&1 || { cat $(METAL_ECO_REPORTS)/clock_slow.rpt; exit 1; }
	cat $(METAL_ECO_REPORTS)/clock_slow.rpt

# The changed layout's netlist against the RTL
metal-eco-equiv: $(METAL_ECO_DEF)
	$(METAL_ECO_MAKE) equiv-layout EQUIV_BUILD=$(METAL_ECO_BUILD)/equiv EQUIV_DEF=$(METAL_ECO_DEF) \
	  -o $(METAL_ECO_DEF)

# =============================================================================
# GDS and fill
# =============================================================================

$(METAL_ECO_UNFILLED_GDS).sha256: $(METAL_ECO_DEF) flow/gds.py
$(METAL_ECO_UNFILLED_GDS): $(METAL_ECO_UNFILLED_GDS).sha256
	DEF_FILE=$(METAL_ECO_DEF) GDS_FILE=$@ GDS_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	CELL_GDS_FILES="$(CELL_GDS_FILES)" klayout -zz -r flow/gds.py > $(METAL_ECO_LOGS)/gds.log 2>&1 \
	  || { tail -5 $(METAL_ECO_LOGS)/gds.log; exit 1; }

# Fill is redone on the layers whose wires change and on those that a
# changed clock wire's keep-out reaches. Every other layer keeps the base
# fill.
$(METAL_ECO_GDS).sha256: $(METAL_ECO_UNFILLED_GDS) $(METAL_ECO_DEF) $(METAL_ECO_BASE_GDS) $(METAL_ECO_BASE_DEF) \
                         $(METAL_ECO_SETTINGS) flow/metal_eco_fill.py flow/fill.py
$(METAL_ECO_GDS): $(METAL_ECO_GDS).sha256
	$(call metal_eco_fill,$(METAL_ECO_UNFILLED_GDS),$(METAL_ECO_DEF),$(METAL_ECO_FILL_LAYERS),$@, \
	  $(METAL_ECO_FILL_WORK)) > $(METAL_ECO_LOGS)/fill.log 2>&1 || { tail -20 $(METAL_ECO_LOGS)/fill.log; exit 1; }
	grep '^metal eco fill' $(METAL_ECO_LOGS)/fill.log

# =============================================================================
# Mask comparison
# =============================================================================

# Every layer against the base GDS
metal-eco-compare: $(METAL_ECO_BASE_GDS) $(METAL_ECO_GDS)
	mkdir -p $(METAL_ECO_REPORTS)
	$(METAL_ECO_COMPARE) $(METAL_ECO_BASE_GDS) $(METAL_ECO_GDS) --allowed $(METAL_ECO_MASKS) \
	  --changed-layers $(METAL_ECO_REPORTS)/gds_changed_layers.txt > $(METAL_ECO_REPORTS)/gds_compare.rpt 2>&1; \
	  status=$$?; cat $(METAL_ECO_REPORTS)/gds_compare.rpt; exit $$status

# The wires that the change adds (red) and takes away (blue)
metal-eco-image: $(METAL_ECO_BASE_GDS) $(METAL_ECO_GDS) flow/metal_eco_image.py
	BASE_GDS=$(METAL_ECO_BASE_GDS) CHANGED_GDS=$(METAL_ECO_GDS) IMAGE_FILE=$(METAL_ECO_RESULTS)/metal_eco_change.png \
	  IMAGE_WIDTH=560 klayout -zz -r flow/metal_eco_image.py > $(METAL_ECO_LOGS)/image.log 2>&1 \
	  || { tail -5 $(METAL_ECO_LOGS)/image.log; exit 1; }

endif

# =============================================================================
# Cases
# =============================================================================

# The test change goes through layout, GDS and comparison in a build folder
# of its own, and bad copies of its outputs must each be stopped. The test
# change, a change of the function and one that taps a net with Metal5
# wires are chosen on the base layout itself, from the register banks of
# tests/cases/metal_eco/test_registers.txt. The function change must be
# refuted at METAL_ECO_TEST_OUTPUT, and the tapped nets and clock leaf may
# have wires up to METAL_ECO_TEST_TOP.
METAL_ECO_CASES         ?= $(METAL_ECO_BUILD)-cases
METAL_ECO_TEST          = $(METAL_ECO_CASES)/test-change
METAL_ECO_LISTS         = $(METAL_ECO_CASES)/lists
METAL_ECO_TEST_CHANGES  = $(METAL_ECO_LISTS)/changes.txt
METAL_ECO_TEST_OUTPUT   = reg_rdata
METAL_ECO_TEST_TOP      = Metal3
METAL_ECO_BAD           = $(METAL_ECO_CASES)/bad
METAL_ECO_TEST_CHOICE   = $(PYTHON) flow/metal_eco_test_change.py --def $(METAL_ECO_BASE_DEF) \
                            --spares $(METAL_ECO_BASE_SPARES) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
                            --liberty $(firstword $(SLOW_LIB_FILES)) \
                            --registers tests/cases/metal_eco/test_registers.txt \
                            --read-output $(METAL_ECO_TEST_OUTPUT) --top-layer $(METAL_ECO_TEST_TOP) \
                            --outside-layer Metal5 --out $(METAL_ECO_LISTS)
METAL_ECO_TEST_RESULTS  = $(METAL_ECO_TEST)/results
METAL_ECO_TEST_REPORTS  = $(METAL_ECO_TEST)/reports
METAL_ECO_MAKE          = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
                            -o $(METAL_ECO_BASE_DEF) -o $(METAL_ECO_BASE_GDS) -o $(METAL_ECO_BASE_UNFILLED)
DEF_CHANGE              = $(PYTHON) tests/cases/metal_eco/def_change.py
GDS_CHANGE              = $(PYTHON) tests/cases/gds/eco_layout_change.py

# $(call metal_eco_masks_check,LIST): the changed layers of LIST lie on the
# allowed masks alone, and there is at least one
metal_eco_masks_check = awk -v allowed="$(METAL_ECO_MASKS)" \
  'BEGIN { split(allowed, names, " "); for (i in names) known[names[i]] = 1 } \
   { split($$1, parts, "."); count++; if (!(parts[1] in known)) { print FILENAME ": " $$1 " is no allowed mask"; bad = 1 } } \
   END { if (!count) { print FILENAME ": no changed layer"; bad = 1 } exit bad }' $(1)

# The flow remakes its own final layout first. Another base must be there.
ifeq ($(METAL_ECO_BASE),$(basename $(FINAL_DEF)))
metal-eco-cases: $(FINAL_DEF) $(FINAL_GDS) $(UNFILLED_GDS)
endif

metal-eco-cases:
	$(foreach file,$(METAL_ECO_BASE_DEF) $(METAL_ECO_BASE_DB) $(METAL_ECO_BASE_GDS) $(METAL_ECO_BASE_UNFILLED) \
	  $(METAL_ECO_BASE_CHAINS) $(METAL_ECO_BASE_SPARES), \
	  test -f $(file) || { echo "metal eco cases: no base file $(file)"; exit 1; };)
	rm -rf $(METAL_ECO_BAD) $(METAL_ECO_LISTS)
	mkdir -p $(METAL_ECO_BAD)
# Test change and bad change lists, and none where the tapped nets must lie
# on Metal1
	$(METAL_ECO_TEST_CHOICE)
	$(call expect_failure,$(METAL_ECO_BAD)/no_leaf.log,register banks fits, \
	  $(METAL_ECO_TEST_CHOICE) --top-layer Metal1 --out $(METAL_ECO_BAD)/no_leaf)
# No change list, and one that does not exist
	$(call expect_failure,$(METAL_ECO_BAD)/no_changes.log,METAL_ECO_CHANGES names no change list, \
	  $(METAL_ECO_MAKE) metal-eco-layout METAL_ECO_CHANGES= METAL_ECO_BUILD=$(METAL_ECO_BAD)/no_changes)
	$(call expect_failure,$(METAL_ECO_BAD)/missing_changes.log,no change list tests/cases/metal_eco/missing.txt, \
	  $(METAL_ECO_MAKE) metal-eco-layout METAL_ECO_CHANGES=tests/cases/metal_eco/missing.txt \
	    METAL_ECO_BUILD=$(METAL_ECO_BAD)/missing_changes)
# Routing layers outside the masks, and a change that would move wires off
# Metal5
	$(call expect_failure,$(METAL_ECO_BAD)/route_metal5.log,layers outside METAL_ECO_MASKS: Metal5, \
	  $(METAL_ECO_MAKE) metal-eco-layout METAL_ECO_CHANGES=$(METAL_ECO_TEST_CHANGES) \
	    METAL_ECO_SIGNAL_LAYERS=Metal2-Metal5 METAL_ECO_BUILD=$(METAL_ECO_BAD)/route_metal5)
	$(call expect_failure,$(METAL_ECO_BAD)/metal5_net.log,outside the masks that the change may alter, \
	  $(METAL_ECO_MAKE) metal-eco-layout METAL_ECO_CHANGES=$(METAL_ECO_LISTS)/metal5_net.txt \
	    METAL_ECO_BUILD=$(METAL_ECO_BAD)/metal5_net)
# Test change
	$(METAL_ECO_MAKE) metal-eco-layout metal-eco-equiv metal-eco-gds metal-eco-compare metal-eco-clock-report \
	  METAL_ECO_CHANGES=$(METAL_ECO_TEST_CHANGES) METAL_ECO_BUILD=$(METAL_ECO_TEST)
	$(call metal_eco_masks_check,$(METAL_ECO_TEST_REPORTS)/gds_changed_layers.txt)
# A change that alters the function, a changed net that the router leaves
# open, and a short in the routed DEF
	$(call expect_failure,$(METAL_ECO_BAD)/function_change.log,NOT-EQUIVALENT, \
	  $(METAL_ECO_MAKE) metal-eco-equiv METAL_ECO_CHANGES=$(METAL_ECO_LISTS)/function_change.txt \
	    METAL_ECO_BUILD=$(METAL_ECO_BAD)/function_change)
	$(call equiv_refuted,$(METAL_ECO_BAD)/function_change/equiv/layout,$(METAL_ECO_TEST_OUTPUT))
	$(DEF_CHANGE) clock-special $(METAL_ECO_TEST_RESULTS)/signal.def $(METAL_ECO_BAD)/clock_special.def
	$(call expect_failure,$(METAL_ECO_BAD)/open_net.log,is open after routing, \
	  $(METAL_ECO_MAKE) metal-eco-layout METAL_ECO_CHANGES=$(METAL_ECO_TEST_CHANGES) \
	    METAL_ECO_BUILD=$(METAL_ECO_BAD)/open_net METAL_ECO_SIGNAL_DEF=$(METAL_ECO_BAD)/clock_special.def \
	    METAL_ECO_CHANGED_NETS=$(METAL_ECO_TEST_RESULTS)/changed_nets.txt -o $(METAL_ECO_BAD)/clock_special.def)
	$(DEF_CHANGE) wire-copied $(METAL_ECO_TEST_RESULTS)/routed.def $(METAL_ECO_BAD)/wire_copied.def
	$(call expect_failure,$(METAL_ECO_BAD)/wire_copied.log,DRC violations in the changed layout, \
	  $(METAL_ECO_MAKE) metal-eco-layout METAL_ECO_CHANGES=$(METAL_ECO_TEST_CHANGES) \
	    METAL_ECO_BUILD=$(METAL_ECO_BAD)/wire_copied METAL_ECO_ROUTED_DEF=$(METAL_ECO_BAD)/wire_copied.def \
	    -o $(METAL_ECO_BAD)/wire_copied.def)
# Cells, pins and outline
	$(foreach change,cell-moved cell-resized cell-added cell-removed pin-moved, \
	  $(DEF_CHANGE) $(change) $(METAL_ECO_TEST_RESULTS)/metal_eco.def $(METAL_ECO_BAD)/$(change).def &&) true
	$(call expect_failure,$(METAL_ECO_BAD)/cell_moved.log,1 cells moved, \
	  $(METAL_ECO_CELLS) $(METAL_ECO_BASE_DEF) $(METAL_ECO_BAD)/cell-moved.def --report $(METAL_ECO_BAD)/cell_moved.rpt)
	$(call expect_failure,$(METAL_ECO_BAD)/cell_resized.log,1 cells resized, \
	  $(METAL_ECO_CELLS) $(METAL_ECO_BASE_DEF) $(METAL_ECO_BAD)/cell-resized.def --report $(METAL_ECO_BAD)/cell_resized.rpt)
	$(call expect_failure,$(METAL_ECO_BAD)/cell_added.log,1 cells added, \
	  $(METAL_ECO_CELLS) $(METAL_ECO_BASE_DEF) $(METAL_ECO_BAD)/cell-added.def --report $(METAL_ECO_BAD)/cell_added.rpt)
	$(call expect_failure,$(METAL_ECO_BAD)/cell_removed.log,1 cells removed, \
	  $(METAL_ECO_CELLS) $(METAL_ECO_BASE_DEF) $(METAL_ECO_BAD)/cell-removed.def --report $(METAL_ECO_BAD)/cell_removed.rpt)
	$(call expect_failure,$(METAL_ECO_BAD)/pin_moved.log,1 pins changed, \
	  $(METAL_ECO_CELLS) $(METAL_ECO_BASE_DEF) $(METAL_ECO_BAD)/pin-moved.def --report $(METAL_ECO_BAD)/pin_moved.rpt)
	head -c 2000000 $(METAL_ECO_TEST_RESULTS)/metal_eco.def > $(METAL_ECO_BAD)/truncated.def
	$(call expect_failure,$(METAL_ECO_BAD)/truncated_def.log,no complete COMPONENTS section, \
	  $(METAL_ECO_CELLS) $(METAL_ECO_BASE_DEF) $(METAL_ECO_BAD)/truncated.def --report $(METAL_ECO_BAD)/truncated.rpt)
# Layers outside the allowed masks
	$(foreach change,activ-filler-moved metal5-wire cell-moved, \
	  $(GDS_CHANGE) $(change) $(METAL_ECO_TEST_RESULTS)/metal_eco.gds $(METAL_ECO_BAD)/$(change).gds &&) true
	$(call expect_failure,$(METAL_ECO_BAD)/activ_filler.log,frozen layer Activ.filler 1/22 differs, \
	  $(METAL_ECO_COMPARE) $(METAL_ECO_BASE_GDS) $(METAL_ECO_BAD)/activ-filler-moved.gds --allowed $(METAL_ECO_MASKS) \
	    --changed-layers $(METAL_ECO_BAD)/activ_filler.txt)
	$(call expect_failure,$(METAL_ECO_BAD)/activ_filler_masks.log,Activ.filler is no allowed mask, \
	  $(call metal_eco_masks_check,$(METAL_ECO_BAD)/activ_filler.txt))
	$(call expect_failure,$(METAL_ECO_BAD)/metal5_wire.log,frozen layer Metal5.drawing 67/0 differs, \
	  $(METAL_ECO_COMPARE) $(METAL_ECO_BASE_GDS) $(METAL_ECO_BAD)/metal5-wire.gds --allowed $(METAL_ECO_MASKS))
	$(call expect_failure,$(METAL_ECO_BAD)/cell_moved_gds.log,frozen layer Activ.drawing 1/0 differs, \
	  $(METAL_ECO_COMPARE) $(METAL_ECO_BASE_GDS) $(METAL_ECO_BAD)/cell-moved.gds --allowed $(METAL_ECO_MASKS))
	$(call expect_failure,$(METAL_ECO_BAD)/unfilled.log,frozen layer Activ.filler 1/22 differs, \
	  $(METAL_ECO_COMPARE) $(METAL_ECO_BASE_GDS) $(METAL_ECO_TEST_RESULTS)/metal_eco_unfilled.gds \
	    --allowed $(METAL_ECO_MASKS))
	$(call expect_failure,$(METAL_ECO_BAD)/allowed_activ.log,Activ is no metal or via mask, \
	  $(METAL_ECO_COMPARE) $(METAL_ECO_BASE_GDS) $(METAL_ECO_TEST_RESULTS)/metal_eco.gds --allowed Metal1 Activ)
	head -c 1000000 $(METAL_ECO_TEST_RESULTS)/metal_eco.gds > $(METAL_ECO_BAD)/truncated.gds
	$(call expect_failure,$(METAL_ECO_BAD)/truncated_gds.log,can't read, \
	  $(METAL_ECO_COMPARE) $(METAL_ECO_BASE_GDS) $(METAL_ECO_BAD)/truncated.gds --allowed $(METAL_ECO_MASKS))
	$(call expect_failure,$(METAL_ECO_BAD)/empty_masks.log,no changed layer, \
	  $(call metal_eco_masks_check,/dev/null))
# Fill on bad inputs
	$(call expect_failure,$(METAL_ECO_BAD)/fill_missing.log,does not exist, \
	  $(call metal_eco_fill,$(METAL_ECO_BAD)/missing.gds,$(METAL_ECO_BASE_DEF),Metal2, \
	    $(METAL_ECO_BAD)/missing_filled.gds,$(METAL_ECO_BAD)/missing))
	$(call expect_failure,$(METAL_ECO_BAD)/fill_unknown.log,no fill layer Metal9, \
	  $(call metal_eco_fill,$(METAL_ECO_BASE_UNFILLED),$(METAL_ECO_BASE_DEF),Metal2 Metal9, \
	    $(METAL_ECO_BAD)/unknown_filled.gds,$(METAL_ECO_BAD)/unknown))
	$(call expect_failure,$(METAL_ECO_BAD)/fill_activ.log,Activ lies below Metal1, \
	  $(call metal_eco_fill,$(METAL_ECO_BASE_UNFILLED),$(METAL_ECO_BASE_DEF),Activ Metal2, \
	    $(METAL_ECO_BAD)/activ_filled.gds,$(METAL_ECO_BAD)/activ))
	$(GDS_CHANGE) wire-on-kept-fill $(METAL_ECO_BASE_GDS) $(METAL_ECO_BAD)/wire_on_kept_fill.gds
	$(call expect_failure,$(METAL_ECO_BAD)/fill_wire.log,Metal5 must be refilled, \
	  $(call metal_eco_fill,$(METAL_ECO_BAD)/wire_on_kept_fill.gds,$(METAL_ECO_BASE_DEF),Metal2, \
	    $(METAL_ECO_BAD)/wire_filled.gds,$(METAL_ECO_BAD)/wire))
	@echo "metal eco cases: the test change passed, and every bad input was stopped for its own reason"
