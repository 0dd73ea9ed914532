# -----------------------------------------------------------------------------
# config.mk  Layout settings of the derivative difrx_m4
# -----------------------------------------------------------------------------

# Read after flow/config.mk, whose settings stand unless they are set here.

# =============================================================================
# Design and kit
# =============================================================================

export ROB_MACRO        = RM_IHPSG13_2P_1024x32_c2_bm_bist

# =============================================================================
# Floorplan
# =============================================================================

# The outline is the derivative's own, sized at RTL freeze from its first
# synthesis. Its footprint record is written from the first layout.
export OUTLINE_RECORD   = m4/outline.txt
export FOOTPRINT_RECORD = doc/footprint/difrx_m4.txt
FLOORPLAN_TCL           = flow/m4/floorplan.tcl
FLOORPLAN_SCRIPTS       = flow/m4/floorplan.tcl flow/load.tcl flow/tracks.tcl flow/m4/macros.tcl \
                          flow/m4/pins.tcl flow/scan_swap.tcl $(PDN_TCL) flow/supply_check.tcl \
                          $(OUTLINE_RECORD)

# =============================================================================
# Fill
# =============================================================================

# The fill reads the final database with every net of the clock networks
# marked as a clock net, the scan clock's branches included.
FILL_DEF                = $(FLOW_RESULTS)/fill_clocks.def
