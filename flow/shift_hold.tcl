# -----------------------------------------------------------------------------
# shift_hold.tcl  Hold repair of the scan shift paths, both corners
# -----------------------------------------------------------------------------

source flow/load_corners.tcl
read_db $::env(FLOW_RESULTS)/global_route.odb

# In shift every flop is clocked by scan_clk through the functional trees,
# so the chains' short hops, and crossings that the functional mode leaves
# without a hold check, are timed only here. The repair comes after the
# functional repairs on global routes, which would take its cells out again.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source flow/timing_report.tcl

estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 5 -digits 3 \
  > $::env(FLOW_REPORTS)/hold_shift_before.rpt

global_route -start_incremental
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose

global_connect
source flow/supply_check.tcl
check_supplies shift_hold

estimate_parasitics -global_routing
report_slack_by_group shift
report_checks -path_delay min -group_path_count 5 -digits 3 \
  > $::env(FLOW_REPORTS)/hold_shift.rpt
report_worst_slack -min -digits 3 >> $::env(FLOW_REPORTS)/hold_shift.rpt
report_design_area

write_db  $::env(FLOW_RESULTS)/shift_hold.odb
write_def $::env(FLOW_RESULTS)/shift_hold.def
