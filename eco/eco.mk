# -----------------------------------------------------------------------------
# eco.mk  Release 2.1: metal-only ECO on the 2.0 layout
# -----------------------------------------------------------------------------

# =============================================================================
# Patched copies
# =============================================================================

# The RTL, benches and model of 2.0 stay as they are. Each patch of eco/ is
# applied to a copy under ECO_SOURCES, and the ECO's configuration reads the
# copies.
ECO_BUILD       ?= build/eco
ECO_SOURCES      = $(ECO_BUILD)/src
ECO_PATCHES      = $(sort $(wildcard eco/*.patch))
ECO_RTL_SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_COPIED       = $(RTL_SOURCES) $(wildcard tb/*.sv) $(wildcard model/*.py) $(wildcard tests/bench/*.sv)

.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/sources.applied

$(ECO_BUILD)/sources.applied.sha256: $(ECO_COPIED) $(ECO_PATCHES)
$(ECO_BUILD)/sources.applied: $(ECO_BUILD)/sources.applied.sha256
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl tb model $(ECO_SOURCES)/
	cp -r tests/bench $(ECO_SOURCES)/tests/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SOURCES) < $(patch) &&) true
	touch $@

$(ECO_RTL_SOURCES): $(ECO_BUILD)/sources.applied
	test -f $@

# The patched RTL is synthesized only for the proofs. The layout keeps the
# netlist of release 2.0 with the change made in metal.
ECO_SYNTH_NETLIST = $(ECO_BUILD)/synth/$(DESIGN_NAME).v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST).sha256: $(ECO_RTL_SOURCES) $(SDC_FILE) $(SYNTH_SCRIPT) eco/design.json
$(ECO_SYNTH_NETLIST): RTL_SOURCES = $(ECO_RTL_SOURCES)
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_NETLIST).sha256
	$(call synthesize,$@,$(ECO_BUILD)/synth)

# =============================================================================
# Base
# =============================================================================

# The ECO starts from the final layout of release 2.0, which the flow
# rebuilds from this checkout and which must equal the delivered one.
RELEASE_2_0_DEF_SHA256 = 119b6c593674a73ac74ced88d05a1d1c107067e1346a63e80242588352309a14
ECO_BASE_CHECK         = $(ECO_BUILD)/results/release_2_0.checked

.PHONY: check-release-2p0
check-release-2p0: $(ECO_BASE_CHECK)

$(ECO_BASE_CHECK).sha256: $(FINAL_DEF)
$(ECO_BASE_CHECK): $(ECO_BASE_CHECK).sha256
	echo "$(RELEASE_2_0_DEF_SHA256)  $(FINAL_DEF)" | sha256sum --check --quiet \
	  || { echo "$(FINAL_DEF) differs from the layout of release 2.0"; exit 1; }
	echo "$(RELEASE_2_0_DEF_SHA256)" > $@

# =============================================================================
# Layout
# =============================================================================

# The change of eco/changes.txt goes through the metal-fix method into the
# ECO's own build folder: spare cells rewired on Metal1 to Metal4, and the
# fill of those layers redone.
ECO_RESULTS       = $(ECO_BUILD)/results
ECO_REPORTS       = $(ECO_BUILD)/reports
ECO_LOGS          = $(ECO_BUILD)/logs
ECO_DEF           = $(ECO_RESULTS)/metal_eco.def
ECO_NETLIST       = $(ECO_RESULTS)/metal_eco.v
ECO_UNFILLED_GDS  = $(ECO_RESULTS)/metal_eco_unfilled.gds
ECO_METAL_GDS     = $(ECO_RESULTS)/metal_eco.gds
ECO_GDS           = $(ECO_RESULTS)/eco.gds
ECO_METAL_MAKE    = $(METAL_ECO_MAKE) METAL_ECO_CHANGES=eco/changes.txt METAL_ECO_BUILD=$(ECO_BUILD)

.PHONY: eco-metal eco-layout
eco-metal: $(ECO_BASE_CHECK) $(FINAL_DEF) $(FINAL_GDS) $(UNFILLED_GDS)
	$(ECO_METAL_MAKE) metal-eco-layout metal-eco-gds

# The make below the ECO's own builds these files.
ifneq ($(METAL_ECO_BUILD),$(ECO_BUILD))
$(ECO_DEF) $(ECO_NETLIST) $(ECO_UNFILLED_GDS) $(ECO_METAL_GDS): | eco-metal
	test -f $@
endif

eco-layout: $(ECO_GDS)

# The fill's own stage: fill is taken off the nets of eco/fill_keepout.txt,
# whose added capacitance delayed the scan clock's branch to the MAC tree
# (run fill-7). Every other fill shape stays.
$(ECO_GDS).sha256: $(ECO_METAL_GDS) $(ECO_DEF) eco/fill_keepout.txt flow/fill_keepout.py
$(ECO_GDS): $(ECO_GDS).sha256
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	GDS_FILE=$(ECO_METAL_GDS) DEF_FILE=$(ECO_DEF) KEEPOUT_FILE=eco/fill_keepout.txt \
	KEEPOUT_REPORT=$(ECO_REPORTS)/fill_keepout.rpt FILLED_GDS_FILE=$@ LAYER_PROPERTIES=$(KIT_LAYER_PROPERTIES) \
	  klayout -zz -r flow/fill_keepout.py > $(ECO_LOGS)/fill_keepout.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/fill_keepout.log; exit 1; }
	cat $(ECO_REPORTS)/fill_keepout.rpt

# =============================================================================
# Mask comparison
# =============================================================================

# Against the rebuilt 2.0 GDS: every layer below Metal1 and every cell in its
# place unchanged, wires and vias changed only on the metal-fix method's
# routing layers, and fill changed on Metal1 to TopMetal1.
ECO_WIRE_MASKS = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
ECO_FILL_MASKS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

.PHONY: eco-compare eco-compare-cases
eco-compare: $(FINAL_GDS) $(ECO_GDS)
	mkdir -p $(ECO_REPORTS)
	$(METAL_ECO_COMPARE) $(FINAL_GDS) $(ECO_GDS) --allowed $(ECO_WIRE_MASKS) --allowed-fill $(ECO_FILL_MASKS) \
	  --changed-layers $(ECO_REPORTS)/gds_changed_layers.txt > $(ECO_REPORTS)/gds_compare.rpt 2>&1; \
	  status=$$?; cat $(ECO_REPORTS)/gds_compare.rpt; exit $$status

# A wire moved on Metal5, whose fill alone may change, and Activ fill moved
ECO_COMPARE_CASES = $(ECO_BUILD)/compare-cases

eco-compare-cases: $(FINAL_GDS) $(ECO_GDS)
	rm -rf $(ECO_COMPARE_CASES)
	mkdir -p $(ECO_COMPARE_CASES)
	$(GDS_CHANGE) metal5-wire $(ECO_GDS) $(ECO_COMPARE_CASES)/metal5_wire.gds
	$(call expect_failure,$(ECO_COMPARE_CASES)/metal5_wire.log,frozen layer Metal5.drawing 67/0 differs, \
	  $(METAL_ECO_COMPARE) $(FINAL_GDS) $(ECO_COMPARE_CASES)/metal5_wire.gds --allowed $(ECO_WIRE_MASKS) \
	    --allowed-fill $(ECO_FILL_MASKS))
	$(GDS_CHANGE) activ-filler-moved $(ECO_GDS) $(ECO_COMPARE_CASES)/activ_filler.gds
	$(call expect_failure,$(ECO_COMPARE_CASES)/activ_filler.log,frozen layer Activ.filler 1/22 differs, \
	  $(METAL_ECO_COMPARE) $(FINAL_GDS) $(ECO_COMPARE_CASES)/activ_filler.gds --allowed $(ECO_WIRE_MASKS) \
	    --allowed-fill $(ECO_FILL_MASKS))
	$(call expect_failure,$(ECO_COMPARE_CASES)/fill_on_activ.log,Activ is no metal or via mask, \
	  $(METAL_ECO_COMPARE) $(FINAL_GDS) $(ECO_GDS) --allowed $(ECO_WIRE_MASKS) --allowed-fill Activ)
	@echo "eco compare cases: every bad input was stopped for its own reason"

# =============================================================================
# Equivalence
# =============================================================================

# The changed layout against the patched RTL must pass, and the layout of
# release 2.0 against it must fail at the read data.
ECO_EQUIV      = $(ECO_BUILD)/equiv
ECO_EQUIV_MAKE = $(MAKE) --no-print-directory equiv-layout RTL_SOURCES="$(ECO_RTL_SOURCES)" \
                   -o $(SYNTH_NETLIST) -o $(FINAL_DEF)

.PHONY: eco-equiv eco-equiv-cases
eco-equiv: $(ECO_DEF) $(ECO_RTL_SOURCES)
	$(ECO_EQUIV_MAKE) EQUIV_BUILD=$(ECO_EQUIV)/eco EQUIV_DEF=$(ECO_DEF) -o $(ECO_DEF)

eco-equiv-cases: $(FINAL_DEF) $(ECO_RTL_SOURCES)
	rm -rf $(ECO_EQUIV)/release_2_0
	mkdir -p $(ECO_EQUIV)
	if $(ECO_EQUIV_MAKE) EQUIV_BUILD=$(ECO_EQUIV)/release_2_0 EQUIV_DEF=$(FINAL_DEF) \
	     > $(ECO_EQUIV)/release_2_0.log 2>&1; then \
	  echo "the layout of release 2.0 passed against the patched RTL"; exit 1; fi
	$(call equiv_refuted,$(ECO_EQUIV)/release_2_0/layout,reg_rdata)
	@echo "equivalence cases: the layout of release 2.0 fails at the changed read data"

# =============================================================================
# Checks and views of the changed layout
# =============================================================================

# The layout checks, simulations and views of the Makefile, pointed at the
# changed layout, its chain table and the patched RTL
ECO_VIEWS       = $(ECO_BUILD)/views
ECO_LAYOUT_MAKE = $(MAKE) --no-print-directory -o $(SYNTH_NETLIST) -o $(FINAL_DEF) -o $(FINAL_GDS) \
                    -o $(UNFILLED_GDS) -o $(ECO_DEF) -o $(ECO_GDS) -o $(ECO_UNFILLED_GDS) \
                    LAYOUT_DEF=$(ECO_DEF) LAYOUT_GDS=$(ECO_GDS) UNFILLED_GDS=$(ECO_UNFILLED_GDS) \
                    VIEWS_DIR=$(ECO_VIEWS) FLOW_REPORTS=$(ECO_REPORTS) FLOW_LOGS=$(ECO_LOGS) \
                    SIM_BUILD=$(ECO_BUILD)/simchk SCAN_CHAIN_LIST=$(ECO_RESULTS)/scan_chains.txt \
                    RTL_SOURCES="$(ECO_RTL_SOURCES)"

.PHONY: eco-views eco-checks eco-fill-timing eco-signoff-checks eco-signoff-run eco-signoff eco-readme-image
eco-views: $(ECO_DEF) $(ECO_GDS)
	$(ECO_LAYOUT_MAKE) views views-check

# The fill's effect on the changed layout, measured as for 2.0
eco-fill-timing: $(ECO_DEF) $(ECO_GDS) $(ECO_UNFILLED_GDS) eco-views
	$(ECO_LAYOUT_MAKE) fill-timing fill-paths FILL_TIMING=$(ECO_BUILD)/fill-timing

# The README's picture is generated from the changed GDS and committed.
eco-readme-image: $(ECO_GDS) flow/routed_image.py
	mkdir -p doc/images $(ECO_LOGS)
	GDS_FILE=$(ECO_GDS) IMAGE_FILE=doc/images/difrx_routed.png IMAGE_WIDTH=640 \
	  klayout -zz -r flow/routed_image.py > $(ECO_LOGS)/readme_image.log 2>&1

# Every own check of release 2.1 that the whole sign-off runs
eco-checks: $(ECO_DEF) $(ECO_GDS) $(ECO_RTL_SOURCES) eco-views
	$(ECO_LAYOUT_MAKE) clock-report check-utilization check-topmetal2 check-footprint scan-shift \
	  scan-shift-cases capture-report

# The metal-fix method's cases on the changed layout, whose test change the
# method chooses on that layout
ECO_METAL_CASES = $(ECO_BUILD)/metal-eco

.PHONY: eco-metal-eco-cases
eco-metal-eco-cases: $(ECO_DEF) $(ECO_GDS) $(ECO_UNFILLED_GDS) $(ECO_RTL_SOURCES)
	$(MAKE) --no-print-directory metal-eco-cases METAL_ECO_BASE=$(basename $(ECO_DEF)) METAL_ECO_BASE_GDS=$(ECO_GDS) \
	  METAL_ECO_BUILD=$(ECO_METAL_CASES) RTL_SOURCES="$(ECO_RTL_SOURCES)" \
	  -o $(SYNTH_NETLIST) -o $(FINAL_DEF) -o $(FINAL_GDS) -o $(UNFILLED_GDS)

eco-signoff-checks: check-release-2p0 eco-checks eco-equiv eco-equiv-cases eco-compare eco-compare-cases \
                    eco-sim-checks eco-metal-eco-cases

eco-signoff-run: $(ECO_GDS) eco-views eco-synth eco-sources
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_eco.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

eco-signoff: eco-signoff-checks eco-signoff-run

# =============================================================================
# Continuous integration
# =============================================================================

.PHONY: eco-ci-function eco-ci
eco-ci-function: eco-sources
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_eco.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-function-eco

# The ECO's checks that need no layout
eco-ci: eco-ci-function eco-bench eco-register-bench eco-bench-cases eco-four-state eco-four-state-cases \
        eco-model-check

-include eco/bench.mk
