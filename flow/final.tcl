# -----------------------------------------------------------------------------
# final.tcl  Routed checks, final database, parasitics and timing
# -----------------------------------------------------------------------------

source flow/load_corners.tcl
read_db $::env(FLOW_RESULTS)/eco.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source flow/timing_report.tcl

# =============================================================================
# Checks
# =============================================================================

check_placement -verbose
global_connect
source flow/supply_check.tcl
check_supplies final
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/antenna_final.rpt]
drt::check_drc -output_file $::env(FLOW_REPORTS)/drc_final.rpt

# =============================================================================
# Results
# =============================================================================

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
write_db      $::env(FLOW_RESULTS)/final.odb
write_def     $::env(FLOW_RESULTS)/final.def
write_verilog $::env(FLOW_RESULTS)/final.v

source flow/eco_procs.tcl
extract_corners $::env(FLOW_RESULTS)/final

# =============================================================================
# Timing on extracted wires
# =============================================================================

report_slack_by_group final
report_corner_slack final {slow fast}
report_checks -path_delay min -group_path_count 5 -digits 3 \
  > $::env(FLOW_REPORTS)/hold_final.rpt
report_clock_skew -digits 3 > $::env(FLOW_REPORTS)/clock_skew_final.rpt
report_design_area
puts "antenna violations $antennas"
