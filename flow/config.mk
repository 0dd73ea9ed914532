# -----------------------------------------------------------------------------
# config.mk  Layout settings for difrx
# -----------------------------------------------------------------------------

# =============================================================================
# Design and kit
# =============================================================================

export DESIGN_NAME      = difrx
export PLATFORM         = ihp-sg13g2
export NUM_CORES        = 8

# The cells' views are the flow platform's, as sign-off reads them. The
# SRAMs come from the kit.
PDK_ROOT               ?= /opt/pdk
FLOW_HOME              ?= /opt/orfs/flow
PLATFORM_DIR            = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR                = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ROB_MACRO        = RM_IHPSG13_2P_512x32_c2_bm_bist
export COEF_MACRO       = RM_IHPSG13_1P_256x32_c2_bm_bist

export TECH_LEF         = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF           = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS  = $(SRAM_DIR)/lef/$(ROB_MACRO).lef \
                          $(SRAM_DIR)/lef/$(COEF_MACRO).lef
export SLOW_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                          $(SRAM_DIR)/lib/$(ROB_MACRO)_slow_1p08V_125C.lib \
                          $(SRAM_DIR)/lib/$(COEF_MACRO)_slow_1p08V_125C.lib
export FAST_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $(SRAM_DIR)/lib/$(ROB_MACRO)_fast_1p32V_m55C.lib \
                          $(SRAM_DIR)/lib/$(COEF_MACRO)_fast_1p32V_m55C.lib
export LAYER_PARASITICS_FILE = $(PLATFORM_DIR)/setRC.tcl

# =============================================================================
# Floorplan
# =============================================================================

# The outline and the signal pins are those of the footprint record of
# release 1.2, which the block replaces on the chip. The starting
# utilization sized that outline at RTL freeze.
export FOOTPRINT_RECORD = doc/footprint/release_1p2.txt
export PLACE_SITE       = CoreSite
export CORE_UTILIZATION = 52
export CORE_ASPECT_MAX  = 1.3
export CORE_MARGIN      = 15
export MAKE_TRACKS      = flow/tracks.tcl

# Macro channel between the two macros of a pair, and halos
export MACRO_CHANNEL    = 80
export MACRO_PLACE_HALO = 10 5

# Room for the south pins on each side of the coefficient macro
export IO_SOUTH_ROOM    = 120
export IO_PLACER_H      = Metal3
export IO_PLACER_V      = Metal2

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# =============================================================================
# Power grid
# =============================================================================

export PDN_TCL          = flow/pdn.tcl

# =============================================================================
# Scan
# =============================================================================

# Tree of each chain, scan_in[0] to scan_in[7]; the functional constraints
# time each scan port against this tree.
export SCAN_CHAIN_TREES = core core mac core div4 div2 core core

export SCAN_CELL_MAP    = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                          sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY    = 0.60
export GPL_TIMING_DRIVEN = 1
export TIE_SEPARATION   = 5

# =============================================================================
# Clock trees
# =============================================================================

# Mean insertion delays at the slow corner that the delay lines aim at, on
# placement estimates. With register clock gates these read about 0.15 ns
# above the extracted routes, against 0.12 to 0.28 ns in the base, and the
# gated branches widen clk_core's spread to 0.16 ns. clk_core therefore
# aims 0.14 ns lower than in the base, so that its latest sinks stay 0.1 ns
# inside the window once the fill adds its 0.09 ns (run fill-3). The divided
# clocks arrive later than clk_core by the offset, which keeps the
# coefficient SRAM's clock pin, served 0.12 to 0.22 ns ahead of its
# registers, above 2.6 ns and their latest sinks near 2.8 ns. The widest
# pair between the clocks, from a gated sample FIFO entry to the gated
# resampler history, then differs by about 0.07 ns more than the offset.
export CTS_CLUSTER_SIZE      = 8
export CTS_MAX_SKEW          = 0.30
export CLOCK_ROOT_DEPTH      = 20
export CLOCK_PORT_BUFFER     = sg13g2_buf_4
export SCAN_CLOCK_BUFFER     = sg13g2_buf_8
export CLOCK_GATE_CELL       = sg13g2_slgcp_1
export GATE_BUFFER           = sg13g2_buf_2
export CLOCK_CORE_LATENCY    = 2.53
export CLOCK_MAC_LATENCY     = 2.55
export CLOCK_DIVIDED_OFFSET  = 0.36

# Delay cells for the lines, longest first, each with its delay in ns
export CLOCK_DELAY_CELLS     = sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd2_1 0.45 \
                               sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_2 0.15 \
                               sg13g2_buf_1 0.08

# Masters that the cells of each line may take to trim it to its aim
export CLOCK_TRIM_CELLS      = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 \
                               sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# =============================================================================
# Timing repair
# =============================================================================

# Hold is repaired on estimated wires, which read up to 0.1 ns more hold
# slack than the extracted routes at a few SRAM pins. A margin of 0.15 kept
# 0.085 ns or more there, and 0.2 gained little for ten times the hold cells.
export SETUP_SLACK_MARGIN      = 0.05
export HOLD_SLACK_MARGIN       = 0.15
export SHIFT_HOLD_SLACK_MARGIN = 0.10

# =============================================================================
# Routing
# =============================================================================

export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.50 Metal4-Metal5 0.15
export ANTENNA_CELL          = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN  = 10
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export EXTRACTION_RULES_FILE = $(PLATFORM_DIR)/IHP_rcx_patterns.rules


# =============================================================================
# ECO
# =============================================================================

# Insertion windows of the specification, slow corner, from each clock's
# port (the divided clocks from clk_core's). The ECO keeps every sink
# CLOCK_WINDOW_MARGIN inside them: 0.1 ns, and 0.02 ns for the difference
# between its own estimate of new clock nets and their extraction. The fill
# comes later and only adds delay, so the late edge of each clock is kept
# further inside by what the fill adds to it: 0.09 ns on clk_core in run
# fill-3, and 0.069 ns on clk_mac in run fill-4, more than fill-3 gave.
export CLOCK_WINDOWS          = clk_core 2.2 2.7 clk_mac 2.2 2.7 clk_div2 2.5 3.0 clk_div4 2.5 3.0
export CLOCK_WINDOW_MARGIN    = 0.12
export CLOCK_FILL_DELAY       = clk_core 0.09 clk_mac 0.07 clk_div2 0.08 clk_div4 0.08

# A pad ahead of a full leaf of eight sinks adds 0.2 ns or more in
# sg13g2_buf_1, too much for the few hundredths that early sinks lack, so
# the ECO tries these in turn before it gives a pad up.
export CLOCK_PAD_STRONGER     = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export ECO_SETUP_SLACK_MARGIN = 0.05
export ECO_HOLD_SLACK_MARGIN  = 0.03
