# -----------------------------------------------------------------------------
# global_route.tcl  Global routes and repair on routed estimates
# -----------------------------------------------------------------------------

source flow/load_corners.tcl
read_db $::env(FLOW_RESULTS)/post_cts.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source flow/timing_report.tcl
source flow/link_clear_arcs.tcl

# =============================================================================
# Global routing
# =============================================================================

# Metal2 and Metal3 keep the most room free, since they carry the cells'
# pin access and crowding there slows detailed routing most.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack_by_group global_route_before

# =============================================================================
# Repair on routed estimates
# =============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/congestion_repaired.rpt

global_connect
check_placement -verbose
source flow/supply_check.tcl
check_supplies global_route

# =============================================================================
# Reports and results
# =============================================================================

estimate_parasitics -global_routing
report_slack_by_group global_route
report_checks -path_delay min -group_path_count 5 -digits 3 \
  > $::env(FLOW_REPORTS)/hold_global_route.rpt
report_worst_slack -min -digits 3 >> $::env(FLOW_REPORTS)/hold_global_route.rpt
report_design_area

write_db  $::env(FLOW_RESULTS)/global_route.odb
write_def $::env(FLOW_RESULTS)/global_route.def
