# -----------------------------------------------------------------------------
# difrx.toml  Sign-off configuration of the level difrx
# -----------------------------------------------------------------------------

include = "signoff/difrx.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/difrx.v"
def   = "build/flow/results/final.def"
gds   = "build/flow/results/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"
