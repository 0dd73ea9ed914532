# -----------------------------------------------------------------------------
# fill_timing.tcl  Worst slacks of one mode and corner from a SPEF
# -----------------------------------------------------------------------------

set corner $::env(FILL_CORNER)
set report $::env(FILL_REPORT)

# =============================================================================
# Routed block at the corner
# =============================================================================

foreach lib $::env(FILL_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(FILL_NETLIST)
link_design $::env(DESIGN_NAME)

# Constraints ahead of the parasitics, in sign-off's order
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
read_spef $::env(FILL_SPEF)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# =============================================================================
# Worst paths
# =============================================================================

# The path's figures are read before the total, which frees the path.
set channel [open $report w]
foreach {check name} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0]
  if {![llength $path]} {
    error "fill_timing: no $name path was timed"
  }
  set slack    [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set total    [total_negative_slack -$check]
  puts $channel [format "%-5s %-16s %9.4f %9.4f  %s" $name $corner $slack $total $endpoint]
}

# Setup into one register family, named by a pattern of its instances
set family {}
foreach pin [all_registers -data_pins] {
  if {[regexp $::env(FILL_FAMILY_PATTERN) [get_full_name $pin]]} {
    lappend family $pin
  }
}
if {![llength $family]} {
  error "fill_timing: no register matches $::env(FILL_FAMILY_PATTERN)"
}
set path [lindex [find_timing_paths -path_delay max -to $family -group_path_count 1 -sort_by_slack] 0]
if {![llength $path]} {
  error "fill_timing: no setup path into $::env(FILL_FAMILY_NAME) was timed"
}
set slack    [get_property $path slack]
set endpoint [get_full_name [get_property $path endpoint]]
puts $channel [format "%-5s %-16s %9.4f %9.4f  %s" $::env(FILL_FAMILY_NAME) $corner $slack 0.0 $endpoint]
close $channel
