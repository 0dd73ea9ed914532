# -----------------------------------------------------------------------------
# detailed_route.tcl  Antennas, fill and detailed routes
# -----------------------------------------------------------------------------

source flow/load_corners.tcl
read_db $::env(FLOW_RESULTS)/shift_hold.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# =============================================================================
# Antennas
# =============================================================================

repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_antennas -report_file $::env(FLOW_REPORTS)/antenna_global_route.rpt

# =============================================================================
# Fill
# =============================================================================

# Plain fill cells only: the kit's decap cells break its Metal1 spacing rule.
# They go in ahead of detailed routing, which then routes around them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source flow/supply_check.tcl
check_supplies fill

# =============================================================================
# Detailed routing
# =============================================================================

detailed_route -output_drc $::env(FLOW_REPORTS)/drc_route.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
check_antennas -report_file $::env(FLOW_REPORTS)/antenna_route.rpt

write_db  $::env(FLOW_RESULTS)/route.odb
write_def $::env(FLOW_RESULTS)/route.def
