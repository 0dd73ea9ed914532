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
# Clock trees
# =============================================================================

# The divided clocks aim 0.30 ns after clk_core's mean, not the block's
# 0.36. With the block's offset the derivative's divided trees arrived
# 0.39 ns after clk_core, the widest pair from clk_div2 back to clk_core
# differed by 0.486 ns against the limit of 0.5 (run m4-signoff-1), and
# with the fill the divided sinks came within 0.052 ns of their windows'
# late edge (run m4-fill-1). At 0.30 that pair differs by 0.381 ns and
# every sink stays 0.106 ns or more inside its window with the fill (runs
# m4-cts-2 and m4-fill-2).
export CLOCK_DIVIDED_OFFSET = 0.30
