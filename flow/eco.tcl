# -----------------------------------------------------------------------------
# eco.tcl  Timing and clock-window repair on the routed block
# -----------------------------------------------------------------------------

# The functional pass repairs setup, hold, electrical misses and the clock
# windows. The shift pass that follows repairs hold in scan shift, since
# clock changes of the first reach the chains too. The capture pass then
# repairs the capture cycle of a scan pattern, in which the functional trees
# exchange data on one clock.
set mode $::env(ECO_MODE)
set modes {
  func    {input route.odb     output eco_func.odb    sdc SDC_FILE         windows 1}
  shift   {input eco_func.odb  output eco_shift.odb   sdc SHIFT_SDC_FILE   windows 0}
  capture {input eco_shift.odb output eco_capture.odb sdc CAPTURE_SDC_FILE windows 0}
}
set pass [dict get $modes $mode]

source flow/load_corners.tcl
read_db $::env(FLOW_RESULTS)/[dict get $pass input]

set ::clock_tree_built 1
read_sdc $::env([dict get $pass sdc])
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source flow/timing_report.tcl
source flow/eco_procs.tcl
if {$mode eq "func"} {
  source flow/link_clear_arcs.tcl
}

set block [ord::get_db_block]
set record [open $::env(FLOW_REPORTS)/eco_$mode.rpt w]

# =============================================================================
# Parasitics per corner
# =============================================================================

extract_corners $::env(FLOW_RESULTS)/eco_${mode}_before
report_corner_slack eco_${mode}_before {slow fast}
set before [design_state]
set windows_before [expr {[dict get $pass windows] ? [clock_windows] : {}}]

# =============================================================================
# What is left to repair
# =============================================================================

set setup_slack [worst_slack -max -corner slow]
set hold_slack  [worst_slack -min -corner fast]
set drv [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
               [sta::max_fanout_violation_count]}]
set window_items [window_misses $windows_before]

puts $record "ECO in $mode mode on the routed database, extracted slow and fast corners"
puts $record ""
puts $record [format "%-34s %10s" "before" ""]
puts $record [format "  %-32s %10.3f" "setup slack, slow (ns)" $setup_slack]
puts $record [format "  %-32s %10.3f" "hold slack, fast (ns)" $hold_slack]
puts $record [format "  %-32s %10d" "slew, capacitance, fanout misses" $drv]
if {[dict get $pass windows]} {
  puts $record [format "  %-32s %10d" "clock sinks outside the aims" [llength $window_items]]
  puts $record ""
  write_windows $record "clock windows before, slow corner" $windows_before
} else {
  puts $record ""
}

set repair [expr {$setup_slack < $::env(ECO_SETUP_SLACK_MARGIN) ||
                  $hold_slack < $::env(ECO_HOLD_SLACK_MARGIN) ||
                  $drv > 0 || [llength $window_items] > 0}]
if {!$repair} {
  puts $record "nothing to repair: the database is written unchanged"
  close $record
  write_db $::env(FLOW_RESULTS)/[dict get $pass output]
  exit
}

# =============================================================================
# Repair
# =============================================================================

# Fill comes out so that new and resized cells find room, and every cell
# that was there is locked, so that legalization moves only those.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
set window_changes {}
if {[dict get $pass windows]} {
  set window_changes [repair_clock_windows $windows_before]
}
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)

foreach inst [changed_instances $before] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The router keeps the wires of untouched nets. Every net on a new, resized
# or moved cell loses its wires and is routed again.
set rerouted [destroy_changed_wires $before]
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/congestion_eco_$mode.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source flow/supply_check.tcl
check_supplies eco_$mode

detailed_route -output_drc $::env(FLOW_REPORTS)/drc_eco_$mode.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/antenna_eco_$mode.rpt]
if {$antennas > 0} {
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route -output_drc $::env(FLOW_REPORTS)/drc_eco_${mode}_antenna.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/antenna_eco_$mode.rpt]
}

write_db $::env(FLOW_RESULTS)/[dict get $pass output]

# =============================================================================
# Record
# =============================================================================

extract_corners $::env(FLOW_RESULTS)/eco_${mode}_after
report_corner_slack eco_$mode {slow fast}

puts $record "changes"
foreach line $window_changes {
  puts $record "  $line"
}
write_changes $record $before
puts $record [format "  %-32s %10d" "nets routed again" $rerouted]
puts $record [format "  %-32s %10d" "antenna violations left" $antennas]
puts $record ""
puts $record [format "%-34s %10s" "after" ""]
puts $record [format "  %-32s %10.3f" "setup slack, slow (ns)" [worst_slack -max -corner slow]]
puts $record [format "  %-32s %10.3f" "hold slack, fast (ns)" [worst_slack -min -corner fast]]
puts $record [format "  %-32s %10d" "slew, capacitance, fanout misses" \
  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
         [sta::max_fanout_violation_count]}]]
if {[dict get $pass windows]} {
  set windows_after [clock_windows]
  puts $record [format "  %-32s %10d" "clock sinks outside the aims" \
    [llength [window_misses $windows_after]]]
  puts $record ""
  write_windows $record "clock windows after, slow corner" $windows_after
}
close $record
