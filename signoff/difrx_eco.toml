# -----------------------------------------------------------------------------
# difrx_eco.toml  Sign-off configuration of release 2.1, a metal-only ECO
# -----------------------------------------------------------------------------

include = "signoff/difrx.limits.toml"
design  = "eco/design.json"
patience = 3

[vars]
layout = "build/eco/results"
base   = "build/flow/results"

# The equivalence check compares the routed layout with the patched RTL as
# synthesized on its own.
[files]
synth = "build/eco/synth/difrx.v"
def   = "$layout/metal_eco.def"
gds   = "$layout/eco.gds"

# =============================================================================
# Release 2.1 ECO
# =============================================================================

# Release 2.1 rewires two spare cells of the 2.0 layout with new metal on
# Metal1 to Metal4 and takes fill off the scan clock's branch to the MAC
# tree. Every cell, and every wire and via from Via4 up, stays as in 2.0.
[frozen]
start  = "$base/final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.1 is a metal-only ECO on the final 2.0 layout: spare cells take the ID change, the changed nets are routed on Metal2 to Metal4 around every other wire, and only fill changes above Metal4"

[decks]
density = true

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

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

# =============================================================================
# Clock-domain crossings
# =============================================================================

# In test mode the reset synchronizers are bypassed and both resets reach
# the flops directly. They are held inactive through shift and capture.
[[crossing]]
scheme = "static"
from   = ["rst_core_n", "rst_mac_n"]
modes  = ["capture"]
reason = "in test mode the reset synchronizers are bypassed, and rst_core_n and rst_mac_n are held inactive for the whole of every scan pattern, shift and capture"

# Narrowed to what the reasons cover. Release 2.1 clears the clk_core side
# of the slot link from rst_mac_n at once, which no entry covers, so this
# configuration lists that crossing; release 4.0 samples rst_mac_n there.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "rst_core_n clears every register that has a reset, in every domain, so no register that it keeps reads logic that it clears; it is released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["rst_mac_n"]
to     = ["u_clkrst.u_link_mac_rst_sync.meta", "u_clkrst.u_link_mac_rst_sync.q"]
modes  = ["func"]
reason = "rst_mac_n clears the clk_mac side of the slot link at once, and the clk_mac registers that it keeps, the STREAM_ID copy and its synchronizer, read no link logic; it is released through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.busy_toggle", "u_ingress.handover_toggle", "u_ingress.malformed_toggle",
          "u_ingress.seq_gap_toggle", "u_ingress.stream_toggle", "u_playout.handover_ack_toggle",
          "u_playout.return_toggle", "u_regs.stream_id_toggle"]
reason = "one-bit toggles between clk_mac and clk_core or clk_div4, each into its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.handover_slot", "u_ingress.handover_tsi", "u_ingress.handover_tsf"]
reason = "held by the ingress from before its handover toggle until the acknowledge; the playout captures them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.stream_id"]
reason = "held by the register port for at least two clk_div4 cycles after its toggle; the ingress loads its copy on the synchronized toggle"

# =============================================================================
# Goals of release 2.0, kept by 2.1
# =============================================================================

# Power on the workload run at the typical corner: 20% below release 1.2's
# 44.17 mW (run signoff-8)
[[goal]]
figure = "power_mw"
max    = 35.0

# =============================================================================
# Extra benches
# =============================================================================

# Register read-back, reset values and the loop error's grid of whole Ts
[[extra_bench]]
top      = "difrx_registers_tb"
files    = ["build/eco/src/tests/bench/difrx_registers_tb.sv"]
plusargs = ["+test=registers", "+test=loop"]
