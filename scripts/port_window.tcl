# -----------------------------------------------------------------------------
# port_window.tcl  Setup and hold window of div_sync at the pin
# -----------------------------------------------------------------------------

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set corner  [setting WINDOW_CORNER slow]
set report  $::env(WINDOW_REPORT)
set threads [setting WINDOW_THREADS 4]
set port    div_sync
set clock   clk_core

# =============================================================================
# Design
# =============================================================================

if {[catch {
  set_thread_count $threads
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach lib $libraries {
    read_liberty $lib
  }
  read_def $::env(DEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::env(LAYER_PARASITICS_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
} message]} {
  puts stderr "port window: the design could not be loaded: $message"
  exit 2
}

# The window is the block's own, so the clock uncertainty is taken out. The
# derates and the port's driving cell stay as the constraints set them.
set_clock_uncertainty -setup 0 [get_clocks $clock]
set_clock_uncertainty -hold  0 [get_clocks $clock]

# =============================================================================
# First register behind the port
# =============================================================================

# Paths are found to the register's data pin. A search that starts at the
# port does not end, because its input delay has a reference pin on the tree.
set net [get_nets $port]
set loads [get_pins -of_objects $net -filter "direction == input"]
if {[llength $loads] != 1} {
  puts stderr "port window: $port drives [llength $loads] pins, expected one input cell"
  exit 2
}
set buffer [get_cells -of_objects $loads]
set output_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
set endpoints [get_pins -of_objects $output_net -filter "direction == input"]
if {[llength $endpoints] != 1} {
  puts stderr "port window: the input cell of $port drives [llength $endpoints] pins, expected one register"
  exit 2
}
set register [get_cells -of_objects $endpoints]
set clock_pin [get_pins -of_objects $register -filter "is_register_clock"]

# =============================================================================
# Window
# =============================================================================

# The edge at the port is time 0 and the next one is one period later. Data
# at the port changes at time x after an edge and reaches the register after
# the port-to-register delay. The setup requirement before the next edge is
# the period less the latest change that still passes, and the hold
# requirement is the earliest change after the edge that passes.
set period [get_property [get_clocks $clock] period]
foreach side {max min} {
  set path [find_timing_paths -to $endpoints -path_delay $side]
  if {![llength $path]} {
    puts stderr "port window: no $side path from $port to [get_full_name $endpoints]"
    exit 2
  }
  set points [get_property $path points]
  set start  [get_property [lindex $points 0] arrival]
  set end    [get_property [lindex $points end] arrival]
  set slack  [get_property $path slack]
  set delay($side) [expr {$end - $start}]
  if {$side eq "max"} {
    set required($side) [expr {$end + $slack}]
  } else {
    set required($side) [expr {$end - $slack}]
  }
}
set setup [expr {$period - $required(max) + $delay(max)}]
set hold  [expr {$required(min) - $delay(min)}]

# =============================================================================
# Report
# =============================================================================

set output [open $report w]
puts $output "$port window against $clock at the pins, $corner corner"
puts $output ""
puts $output [format "%-8s %9s %8s %9s %12s %12s %10s" \
  corner setup_ns hold_ns width_ns delay_min_ns delay_max_ns latency_ns]
puts $output [format "%-8s %9.3f %8.3f %9.3f %12.3f %12.3f %10.3f" \
  $corner $setup $hold [expr {$setup + $hold}] $delay(min) $delay(max) \
  [get_property $clock_pin arrival_max_rise]]
puts $output ""
puts $output "register   [get_full_name $register] ([get_property $register ref_name])"
puts $output "input cell [get_full_name $buffer] ([get_property $buffer ref_name])"
puts $output "setup_ns: stable before the $clock edge at its pin (negative: after it)"
puts $output "hold_ns:  stable after the $clock edge at its pin"
close $output

set input [open $report]
puts [read $input]
close $input
