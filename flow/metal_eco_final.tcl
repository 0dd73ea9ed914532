# -----------------------------------------------------------------------------
# metal_eco_final.tcl  Checks, outputs and timing of the changed layout
# -----------------------------------------------------------------------------

source flow/load_corners.tcl
read_def $::env(METAL_ECO_ROUTED_DEF)
set results $::env(METAL_ECO_RESULTS)
set reports $::env(FLOW_REPORTS)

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
check_supplies metal_eco
set antennas [check_antennas -report_file $reports/antenna_metal_eco.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations in the changed layout"
}

set drc_report $reports/drc_metal_eco.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$markers > 0} {
  error "$markers DRC violations in the changed layout, see $drc_report"
}

# =============================================================================
# Results
# =============================================================================

write_db      $results/metal_eco.odb
write_def     $results/metal_eco.def
write_verilog $results/metal_eco.v

source flow/eco_procs.tcl
extract_corners $results/metal_eco

# =============================================================================
# Timing on extracted wires
# =============================================================================

report_slack_by_group metal_eco
report_corner_slack metal_eco {slow fast}
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold_metal_eco.rpt
report_clock_skew -digits 3 > $reports/clock_skew_metal_eco.rpt
report_design_area
puts "antenna violations $antennas"

# Paths into and out of each spare flop that the change takes, and its
# latest clock arrival
set flops {}
set list_file [open $::env(METAL_ECO_CHANGES)]
while {[gets $list_file line] >= 0} {
  if {[lindex $line 0] eq "spare" && [lindex $line 2] eq "scan_flop"} {
    lappend flops [lindex $line 1]
  }
}
close $list_file

foreach flop $flops {
  set report $reports/paths_$flop.rpt
  set arrival [get_property [get_pins $flop/CLK] arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set arrival [format %.3f $arrival]
  }
  set channel [open $report w]
  puts $channel "clock arrival at $flop/CLK, latest rise: $arrival ns"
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
