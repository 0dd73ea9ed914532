# -----------------------------------------------------------------------------
# m4.mk  Derivative difrx_m4 beside the block
# -----------------------------------------------------------------------------

# =============================================================================
# Patched copies
# =============================================================================

# The derivative reads the block's RTL, with its own reorder buffer and SRAM
# wrapper from rtl/m4. The ID change and the benches and model that expect
# it are patches of m4/, applied to copies under M4_SOURCES.
M4_BUILD        ?= build/m4
M4_SOURCES       = $(M4_BUILD)/src
M4_PATCHES       = $(sort $(wildcard m4/*.patch))
M4_COPIED        = rtl/difrx_regs.sv $(wildcard tb/*.sv) $(wildcard model/*.py) $(wildcard tests/bench/*.sv)
M4_PATCHED_RTL   = $(M4_SOURCES)/rtl/difrx_regs.sv

.PHONY: m4-sources
m4-sources: $(M4_BUILD)/sources.applied

$(M4_BUILD)/sources.applied.sha256: $(M4_COPIED) $(M4_PATCHES)
$(M4_BUILD)/sources.applied: $(M4_BUILD)/sources.applied.sha256
	rm -rf $(M4_SOURCES)
	mkdir -p $(M4_SOURCES)/rtl $(M4_SOURCES)/tests
	cp rtl/difrx_regs.sv $(M4_SOURCES)/rtl/
	cp -r tb model $(M4_SOURCES)/
	cp -r tests/bench $(M4_SOURCES)/tests/
	$(foreach patch,$(M4_PATCHES),patch -s -p1 -d $(M4_SOURCES) < $(patch) &&) true
	touch $@

$(M4_PATCHED_RTL): $(M4_BUILD)/sources.applied
	test -f $@

ifeq ($(LEVEL),difrx_m4)
signoff-run ci-function early: $(M4_BUILD)/sources.applied
endif

# =============================================================================
# The derivative's own make
# =============================================================================

# make m4-TARGET runs TARGET of this Makefile for the derivative, with its
# settings, design file and build folders.
M4_MAKE = $(MAKE) --no-print-directory LEVEL=difrx_m4

ifneq ($(LEVEL),difrx_m4)
m4-%: FORCE
	$(M4_MAKE) $*

# The derivative's part of the whole sign-off
.PHONY: signoff-m4
signoff-m4:
	$(M4_MAKE) signoff-checks signoff-run
endif

# Simulation checks of the derivative
include m4/bench.mk
