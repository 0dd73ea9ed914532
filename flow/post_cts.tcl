# -----------------------------------------------------------------------------
# post_cts.tcl  Setup and hold repair on the built trees, both corners
# -----------------------------------------------------------------------------

source flow/load_corners.tcl
read_db $::env(FLOW_RESULTS)/cts.odb

# Port budgets count from the registers' mean clock arrival once the tree
# is built, so the constraints are read again with the flag set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source flow/timing_report.tcl
source flow/link_clear_arcs.tcl

estimate_parasitics -placement
report_slack_by_group post_cts_before

# =============================================================================
# Repair
# =============================================================================

# Setup first, then hold at both corners. The SRAMs' data pins need the
# hold margin, and it is kept everywhere.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

global_connect
source flow/supply_check.tcl
check_supplies post_cts

# =============================================================================
# Reports and results
# =============================================================================

estimate_parasitics -placement
report_slack_by_group post_cts
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast \
  > $::env(FLOW_REPORTS)/hold_post_cts.rpt
report_worst_slack -min -digits 3 >> $::env(FLOW_REPORTS)/hold_post_cts.rpt
report_design_area

write_db  $::env(FLOW_RESULTS)/post_cts.odb
write_def $::env(FLOW_RESULTS)/post_cts.def
