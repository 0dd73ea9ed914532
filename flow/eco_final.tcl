# -----------------------------------------------------------------------------
# eco_final.tcl  Routed checks and timing of the release 1.2 layout
# -----------------------------------------------------------------------------

source flow/load_corners.tcl
read_def $::env(ECO_ROUTED_DEF)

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
check_supplies eco
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/antenna_eco.rpt]
drt::check_drc -output_file $::env(FLOW_REPORTS)/drc_eco.rpt
if {$antennas > 0} {
  error "$antennas antenna violations in the changed layout"
}

# =============================================================================
# Results
# =============================================================================

write_db      $::env(FLOW_RESULTS)/eco.odb
write_def     $::env(FLOW_RESULTS)/eco.def
write_verilog $::env(FLOW_RESULTS)/eco.v

source flow/eco_procs.tcl
extract_corners $::env(FLOW_RESULTS)/eco

# =============================================================================
# Timing on extracted wires
# =============================================================================

report_slack_by_group eco
report_corner_slack eco {slow fast}
report_checks -path_delay min -group_path_count 5 -digits 3 \
  > $::env(FLOW_REPORTS)/hold_eco.rpt
report_clock_skew -digits 3 > $::env(FLOW_REPORTS)/clock_skew_eco.rpt
report_design_area
puts "antenna violations $antennas"

# Paths into and out of each spare flop that the change takes
set flops {}
set list_file [open $::env(ECO_CHANGES)]
while {[gets $list_file line] >= 0} {
  if {[lindex $line 0] eq "spare" && [lindex $line 2] eq "scan_flop"} {
    lappend flops [lindex $line 1]
  }
}
close $list_file

foreach flop $flops {
  set report $::env(FLOW_REPORTS)/paths_$flop.rpt
  set channel [open $report w]
  close $channel
  foreach corner {slow fast} {
    foreach check {max min} {
      report_checks -corner $corner -path_delay $check -through [get_pins $flop/D] \
        -format full_clock_expanded -digits 3 >> $report
      report_checks -corner $corner -path_delay $check -from [get_pins $flop/CLK] \
        -digits 3 >> $report
    }
  }
}
