# -----------------------------------------------------------------------------
# final.tcl  Routed checks, final database, parasitics and timing
# -----------------------------------------------------------------------------

set stage final

source flow/load_corners.tcl
read_db $::env(FLOW_RESULTS)/eco_capture.odb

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
check_supplies $stage
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/antenna_$stage.rpt]
drt::check_drc -output_file $::env(FLOW_REPORTS)/drc_$stage.rpt

# =============================================================================
# Results
# =============================================================================

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
write_db      $::env(FLOW_RESULTS)/$stage.odb
write_def     $::env(FLOW_RESULTS)/$stage.def
write_verilog $::env(FLOW_RESULTS)/$stage.v

source flow/eco_procs.tcl
extract_corners $::env(FLOW_RESULTS)/$stage

# =============================================================================
# Timing on extracted wires
# =============================================================================

report_slack_by_group $stage
report_corner_slack $stage {slow fast}
report_checks -path_delay min -group_path_count 5 -digits 3 \
  > $::env(FLOW_REPORTS)/hold_$stage.rpt
report_clock_skew -digits 3 > $::env(FLOW_REPORTS)/clock_skew_$stage.rpt
report_design_area
puts "antenna violations $antennas"
