# -----------------------------------------------------------------------------
# tools.mk  Tool commands for synthesis and layout
# -----------------------------------------------------------------------------

# =============================================================================
# Synthesis
# =============================================================================

GATESYN        ?= gatesyn
SYNTH_SCRIPT    = tools/synth.tcl

# The run record's code for a constraint that names nothing
SYNTH_SDC_FAULT = SDC-002

# $(call synthesize,NETLIST,REPORTS)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(SDC_FILE) \
	SYNTH_NETLIST=$(1) SYNTH_REPORTS=$(2) \
	$(GATESYN) --run-record $(2)/run.json $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
endef

# =============================================================================
# Layout
# =============================================================================

LAYPNR         ?= laypnr

# $(call layout,SCRIPT,LOG)
define layout
	mkdir -p $(dir $(2))
	$(LAYPNR) -no_init -exit -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef
