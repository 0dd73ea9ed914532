# -----------------------------------------------------------------------------
# place.tcl  Timing-driven global and detailed placement
# -----------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(FLOW_RESULTS)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
source flow/timing_report.tcl

# Congestion is judged with more room kept free on the crowded lower layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# =============================================================================
# Port buffers
# =============================================================================

# Buffers from synthesis are planned anew once the cells have places. Every
# switching port gets a buffer. The placer skips ports under case
# analysis, so the test controls get theirs by hand, and the scan enable is
# then buffered as a tree.
remove_buffers
buffer_ports
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# =============================================================================
# Spare cells
# =============================================================================

source flow/spare_cells.tcl

# =============================================================================
# Global placement
# =============================================================================

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# =============================================================================
# Repair and detailed placement
# =============================================================================

estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

# Every cell now sits on a row, so each must reach both supplies.
global_connect
source flow/supply_check.tcl
check_supplies placed

# =============================================================================
# Reports and results
# =============================================================================

estimate_parasitics -placement
report_slack_by_group placed
report_design_area

# Gaps in the constraints stop the flow here, ahead of the sign-off check.
# The spare flops' clocks are tied low, so their clock pins alone may be
# listed as unclocked.
set gaps $::env(FLOW_REPORTS)/check_setup_placed.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $gaps
set spare_flops [llength [get_cells -quiet spare_*_sdfrbp_*]]
set report [open $gaps]
set other {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*spare_[0-9]+_sdfrbp_[0-9]+/CLK$} $line]} continue
  if {[regexp {^Warning: There are ([0-9]+) unclocked register/latch pins\.$} $line -> count]
      && $count == $spare_flops} continue
  if {[string trim $line] ne ""} {
    lappend other $line
  }
}
close $report
if {[llength $other]} {
  error "constraints leave gaps, see $gaps"
}

write_db  $::env(FLOW_RESULTS)/placed.odb
write_def $::env(FLOW_RESULTS)/placed.def
