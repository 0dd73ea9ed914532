# -----------------------------------------------------------------------------
# fill_paths.tcl  Hold paths split into launch, data and capture
# -----------------------------------------------------------------------------

set corner $::env(FILL_CORNER)

# =============================================================================
# Routed block at the corner
# =============================================================================

foreach lib $::env(FILL_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(FILL_NETLIST)
link_design $::env(DESIGN_NAME)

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
# Endpoints
# =============================================================================

# The endpoints come from a file, one data pin a line, or are those whose
# hold slack lies under FILL_PATHS_BELOW.
set endpoints {}
if {[info exists ::env(FILL_PATHS_ENDPOINTS)] && $::env(FILL_PATHS_ENDPOINTS) ne ""} {
  set channel [open $::env(FILL_PATHS_ENDPOINTS)]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
      lappend endpoints [string trim $line]
    }
  }
  close $channel
} else {
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $::env(FILL_PATHS_BELOW) -sort_by_slack] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
}
if {![llength $endpoints]} {
  error "fill_paths: no endpoint to report"
}

# Per endpoint: the launch arrival (the launching clock pin, or an input
# port with its external delay), the data delay from there, the capture
# clock's arrival and the hold requirement. Path properties are in ns and
# the path's own figures in seconds.
set channel [open $::env(FILL_PATHS_REPORT) w]
puts $channel [join {endpoint startpoint launch_ns data_ns capture_ns required_ns slack_ns} "\t"]
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "fill_paths: no pin $name"
  }
  # A synchronizer's first stage has no hold check in func, so it gets a
  # row of its own.
  set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  if {![llength $path]} {
    puts $channel [join [list $name untimed - - - - -] "\t"]
    continue
  }
  set points  [get_property $path points]
  set launch  [expr {[get_property [lindex $points 0] arrival] * 1e-9}]
  set arrival [$path data_arrival_time]
  set capture [$path target_clk_delay]
  set start   [get_full_name [get_property $path startpoint]]
  puts $channel [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" $name $start \
    [expr {$launch * 1e9}] [expr {($arrival - $launch) * 1e9}] [expr {$capture * 1e9}] \
    [expr {[$path data_required_time] * 1e9}] [expr {[$path slack] * 1e9}]]
}
close $channel

# The worst endpoint's path with the clock trees expanded
if {[info exists ::env(FILL_PATHS_DETAIL)]} {
  report_checks -path_delay min -to [get_pins [lindex $endpoints 0]] -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 4 > $::env(FILL_PATHS_DETAIL)
}
