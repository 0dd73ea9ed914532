# -----------------------------------------------------------------------------
# difrx.toml  Sign-off configuration of the level difrx
# -----------------------------------------------------------------------------

include = "signoff/difrx.limits.toml"
design  = "design.json"
patience = 3

# A whole run may be pointed at a snapshot of the layout: -D layout=FOLDER
[vars]
layout = "build/flow/results"

[files]
synth = "build/flow/synth/difrx.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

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

# rst_core_n clears every register with a reset, so its asynchronous
# assertion meets no register that it keeps. rst_mac_n is asserted at once
# on the clk_mac side alone and reaches clk_core through a synchronizer.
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
from   = ["rst_mac_n"]
to     = ["u_clkrst.u_link_core_rst_sync.meta"]
modes  = ["func"]
reason = "the clk_core side of the slot link samples rst_mac_n in a two-stage synchronizer, so it is asserted and released at a clk_core edge"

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
# Goals of release 2.0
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
files    = ["tests/bench/difrx_registers_tb.sv"]
plusargs = ["+test=registers", "+test=loop"]
