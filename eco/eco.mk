# -----------------------------------------------------------------------------
# eco.mk  Release 1.2: patched sources of the metal-only ECO
# -----------------------------------------------------------------------------

# =============================================================================
# Patched copies
# =============================================================================

# The released RTL, bench and model stay as they are. Each patch of eco/ is
# applied to a copy under ECO_SOURCES, and the ECO's configuration reads the
# copies.
ECO_BUILD      ?= build/eco
ECO_SOURCES     = $(ECO_BUILD)/src
ECO_PATCHES     = $(sort $(wildcard eco/*.patch))
ECO_RTL_SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/sources.applied

$(ECO_BUILD)/sources.applied.sha256: $(RTL_SOURCES) $(wildcard tb/*.sv) $(wildcard model/*.py) $(ECO_PATCHES)
$(ECO_BUILD)/sources.applied: $(ECO_BUILD)/sources.applied.sha256
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SOURCES) < $(patch) &&) true
	touch $@

$(ECO_RTL_SOURCES): $(ECO_BUILD)/sources.applied
	test -f $@

# =============================================================================
# Synthesis for the proofs
# =============================================================================

# The patched RTL is synthesized only for the equivalence checks. The layout
# keeps the netlist of release 1.1 with the change made in metal.
ECO_SYNTH_NETLIST = $(ECO_BUILD)/synth/$(DESIGN_NAME).v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST).sha256: $(ECO_RTL_SOURCES) $(SDC_FILE) $(SYNTH_SCRIPT) eco/design.json
$(ECO_SYNTH_NETLIST): RTL_SOURCES = $(ECO_RTL_SOURCES)
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_NETLIST).sha256
	$(call synthesize,$@,$(ECO_BUILD)/synth)

# =============================================================================
# Layout
# =============================================================================

# The ECO starts from the delivered layout of release 1.1, which the flow
# rebuilds from its own scripts and which must equal the delivered one.
RELEASE_1_1_DEF_SHA256 = 9b52216396fa415f492a6fe9d1948c851d7794cf4011a47f8ea05bd0690a1bb2

ECO_RESULTS     = $(ECO_BUILD)/results
ECO_REPORTS     = $(ECO_BUILD)/reports
ECO_LOGS        = $(ECO_BUILD)/logs
ECO_BASE_CHECK  = $(ECO_RESULTS)/release_1_1.checked
ECO_NETLIST_DB  = $(ECO_RESULTS)/eco_netlist.odb
ECO_ROUTE_DEFS  = $(ECO_RESULTS)/eco_route_clock.def $(ECO_RESULTS)/eco_route_signal.def
ECO_SIGNAL_DEF  = $(ECO_RESULTS)/eco_signal.def
ECO_ROUTED_DEF  = $(ECO_RESULTS)/eco_routed.def
ECO_DEF         = $(ECO_RESULTS)/eco.def
ECO_UNFILLED_GDS = $(ECO_RESULTS)/eco_unfilled.gds
ECO_GDS         = $(ECO_RESULTS)/eco.gds

# Clock nets are routed on Metal1 and Metal2, so that the fill's keep-outs
# round them reach Metal4 at most, and every other changed net up to Metal4.
ECO_CLOCK_LAYERS  = Metal1-Metal2
ECO_SIGNAL_LAYERS = Metal2-Metal4

.PHONY: check-release-1p1 eco-layout
check-release-1p1: $(ECO_BASE_CHECK)
eco-layout: $(ECO_DEF)

$(ECO_BASE_CHECK).sha256: $(RELEASE_DEF)
$(ECO_BASE_CHECK): $(ECO_BASE_CHECK).sha256
	echo "$(RELEASE_1_1_DEF_SHA256)  $(RELEASE_DEF)" | sha256sum --check --quiet \
	  || { echo "$(RELEASE_DEF) differs from the layout of release 1.1"; exit 1; }
	echo "$(RELEASE_1_1_DEF_SHA256)" > $@

# Changed connections, from the change list
$(ECO_NETLIST_DB): private export ECO_BASE_DB     = $(FLOW_RESULTS)/release.odb
$(ECO_NETLIST_DB): private export ECO_BASE_CHAINS = $(FLOW_RESULTS)/scan_chains.txt
$(ECO_NETLIST_DB): private export ECO_BASE_SPARES = $(FLOW_RESULTS)/spare_cells.txt
$(ECO_NETLIST_DB): private export ECO_CHANGES     = eco/changes.txt
$(ECO_NETLIST_DB): private export ECO_RESULTS     = $(ECO_BUILD)/results
$(ECO_NETLIST_DB).sha256: $(ECO_BASE_CHECK) $(RELEASE_DEF) eco/changes.txt flow/eco_netlist.tcl
$(ECO_NETLIST_DB): $(ECO_NETLIST_DB).sha256
	$(call layout,flow/eco_netlist.tcl,$(ECO_LOGS)/eco_netlist.log)

# Signal nets, then the clock nets around them, since a clock wire on Metal1
# can shut in the pin of a cell that a signal net must reach
$(ECO_RESULTS)/eco_route_signal.def: private export ECO_ROUTE_DB     = $(ECO_NETLIST_DB)
$(ECO_RESULTS)/eco_route_signal.def: private export ECO_ROUTE_KIND   = signal
$(ECO_RESULTS)/eco_route_signal.def: private export ECO_ROUTE_LAYERS = $(ECO_SIGNAL_LAYERS)
$(ECO_RESULTS)/eco_route_signal.def: private export ECO_ROUTE_PASS   = eco_route_signal
$(ECO_RESULTS)/eco_route_clock.def: private export ECO_ROUTE_DB     = $(ECO_SIGNAL_DEF)
$(ECO_RESULTS)/eco_route_clock.def: private export ECO_ROUTE_KIND   = clock
$(ECO_RESULTS)/eco_route_clock.def: private export ECO_ROUTE_LAYERS = $(ECO_CLOCK_LAYERS)
$(ECO_RESULTS)/eco_route_clock.def: private export ECO_ROUTE_PASS   = eco_route_clock
$(ECO_ROUTE_DEFS): private export ECO_CHANGED_NETS = $(ECO_RESULTS)/eco_changed_nets.txt
$(ECO_ROUTE_DEFS): private export ECO_RESULTS      = $(ECO_BUILD)/results
$(ECO_RESULTS)/eco_route_signal.def.sha256: $(ECO_NETLIST_DB) flow/eco_route.tcl eco/eco.mk
$(ECO_RESULTS)/eco_route_clock.def.sha256: $(ECO_SIGNAL_DEF) flow/eco_route.tcl eco/eco.mk
$(ECO_RESULTS)/eco_route_%.def: $(ECO_RESULTS)/eco_route_%.def.sha256
	$(call layout,flow/eco_route.tcl,$(ECO_LOGS)/eco_route_$*.log)

$(ECO_SIGNAL_DEF).sha256: $(ECO_RESULTS)/eco_route_signal.def flow/eco_splice.py
$(ECO_SIGNAL_DEF): $(ECO_SIGNAL_DEF).sha256
	$(PYTHON) flow/eco_splice.py --base $(ECO_RESULTS)/eco_netlist.def --routed $(ECO_RESULTS)/eco_route_signal.def \
	  --nets @$(ECO_RESULTS)/eco_route_signal.nets --out $@

$(ECO_ROUTED_DEF).sha256: $(ECO_RESULTS)/eco_route_clock.def flow/eco_splice.py
$(ECO_ROUTED_DEF): $(ECO_ROUTED_DEF).sha256
	$(PYTHON) flow/eco_splice.py --base $(ECO_SIGNAL_DEF) --routed $(ECO_RESULTS)/eco_route_clock.def \
	  --nets @$(ECO_RESULTS)/eco_route_clock.nets --out $@

# Checks, database, netlist, parasitics and timing of the changed layout
$(ECO_DEF): private export ECO_ROUTED_DEF = $(ECO_BUILD)/results/eco_routed.def
$(ECO_DEF): private export ECO_CHANGES    = eco/changes.txt
$(ECO_DEF): private export FLOW_RESULTS   = $(ECO_BUILD)/results
$(ECO_DEF): private export FLOW_REPORTS   = $(ECO_BUILD)/reports
$(ECO_DEF).sha256: $(ECO_ROUTED_DEF) eco/changes.txt flow/eco_final.tcl flow/eco_procs.tcl flow/extract_corners.tcl $(TIMING_SCRIPTS)
$(ECO_DEF): $(ECO_DEF).sha256
	mkdir -p $(ECO_REPORTS)
	$(call layout,flow/eco_final.tcl,$(ECO_LOGS)/eco_final.log)

$(ECO_UNFILLED_GDS).sha256: $(ECO_DEF) flow/gds.py
$(ECO_UNFILLED_GDS): $(ECO_UNFILLED_GDS).sha256
	DEF_FILE=$(ECO_DEF) GDS_FILE=$@ GDS_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	CELL_GDS_FILES="$(CELL_GDS_FILES)" klayout -zz -r flow/gds.py > $(ECO_LOGS)/eco_gds.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/eco_gds.log; exit 1; }

# =============================================================================
# Equivalence
# =============================================================================

# The changed layout against the patched RTL must pass, and the layout of
# release 1.1 against it must fail at the changed read data.
ECO_EQUIV      = $(ECO_BUILD)/equiv
ECO_EQUIV_MAKE = $(MAKE) --no-print-directory equiv-layout RTL_SOURCES="$(ECO_RTL_SOURCES)" \
                   -o $(SYNTH_NETLIST)

.PHONY: eco-equiv eco-equiv-cases
eco-equiv: $(ECO_DEF) $(ECO_RTL_SOURCES)
	$(ECO_EQUIV_MAKE) EQUIV_BUILD=$(ECO_EQUIV)/eco EQUIV_DEF=$(ECO_DEF)

eco-equiv-cases: $(RELEASE_DEF) $(ECO_RTL_SOURCES)
	rm -rf $(ECO_EQUIV)/release_1_1
	mkdir -p $(ECO_EQUIV)
	if $(ECO_EQUIV_MAKE) EQUIV_BUILD=$(ECO_EQUIV)/release_1_1 EQUIV_DEF=$(RELEASE_DEF) \
	     > $(ECO_EQUIV)/release_1_1.log 2>&1; then \
	  echo "the layout of release 1.1 passed against the patched RTL"; exit 1; fi
	$(call equiv_refuted,$(ECO_EQUIV)/release_1_1/layout,reg_rdata)
	@echo "equivalence cases: the layout of release 1.1 fails at the changed read data"

# =============================================================================
# Checks and views of the changed layout
# =============================================================================

# The layout checks, simulations and views of the Makefile, pointed at the
# changed layout, its chain table and the patched RTL
ECO_VIEWS       = $(ECO_BUILD)/views
ECO_LAYOUT_MAKE = $(MAKE) --no-print-directory -o $(SYNTH_NETLIST) \
                    LAYOUT_DEF=$(ECO_DEF) LAYOUT_GDS=$(ECO_GDS) VIEWS_DIR=$(ECO_VIEWS) \
                    FLOW_REPORTS=$(ECO_REPORTS) FLOW_LOGS=$(ECO_LOGS) SIM_BUILD=$(ECO_BUILD)/simchk \
                    SCAN_CHAIN_LIST=$(ECO_RESULTS)/scan_chains.txt RTL_SOURCES="$(ECO_RTL_SOURCES)"

.PHONY: eco-views eco-clock-report eco-checks eco-signoff-checks eco-signoff-run eco-signoff
eco-views: $(ECO_DEF) $(ECO_GDS)
	$(ECO_LAYOUT_MAKE) views

eco-clock-report: $(ECO_DEF)
	$(ECO_LAYOUT_MAKE) clock-report

# Every own check of release 1.2 that the whole sign-off runs
eco-checks: $(ECO_DEF) $(ECO_GDS) $(ECO_RTL_SOURCES)
	$(ECO_LAYOUT_MAKE) clock-report check-utilization check-topmetal2 scan-shift scan-shift-cases \
	  four-state four-state-netlist capture-report

eco-signoff-checks: check-release-1p1 eco-checks eco-equiv eco-equiv-cases eco-gds-compare eco-gds-cases \
                    eco-bench eco-bench-cases eco-model-check

eco-signoff-run: $(ECO_GDS) eco-views eco-synth eco-sources
	$(SIGNOFF) run signoff/difrx_eco.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

eco-signoff: eco-signoff-checks eco-signoff-run

# =============================================================================
# Continuous integration
# =============================================================================

.PHONY: eco-ci-function
eco-ci-function: eco-sources
	$(SIGNOFF) run signoff/difrx_eco.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-function-eco

include eco/bench.mk
include eco/gds.mk

# =============================================================================
# Pictures
# =============================================================================

# The README's picture from the GDS of release 1.2, and the wires that the
# ECO adds (red) and takes away (blue) against 1.1, both committed
.PHONY: eco-images
eco-images: $(ECO_GDS) $(RELEASE_GDS) flow/routed_image.py flow/eco_image.py
	mkdir -p doc/images $(ECO_LOGS)
	GDS_FILE=$(ECO_GDS) IMAGE_FILE=doc/images/difrx_routed.png IMAGE_WIDTH=640 \
	  klayout -zz -r flow/routed_image.py > $(ECO_LOGS)/readme_image.log 2>&1
	BASE_GDS=$(RELEASE_GDS) ECO_GDS=$(ECO_GDS) IMAGE_FILE=doc/images/difrx_eco_change.png IMAGE_WIDTH=560 \
	  klayout -zz -r flow/eco_image.py > $(ECO_LOGS)/eco_image.log 2>&1 || { tail -5 $(ECO_LOGS)/eco_image.log; exit 1; }
