# -----------------------------------------------------------------------------
# check_standalone_sdc.tcl  Hand-off constraints read alone on the routed block
# -----------------------------------------------------------------------------

set sdc_file   $::env(VIEW_CHECK_SDC)
set tolerance  0.002
set problems   {}

# =============================================================================
# Nothing read from outside
# =============================================================================

set input [open $sdc_file]
set text [read $input]
close $input
foreach line [split $text \n] {
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {^\s*(source|read_sdc)\s|at_mean_arrival|mean_clock_arrival|/opt/} $line]} {
    lappend problems "reads from outside the views: [string trim $line]"
  }
}

# =============================================================================
# Routed block at the corner
# =============================================================================

if {[catch {
  foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(DESIGN_NAME)
  read_sdc $sdc_file
  read_spef $::env(VIEW_SPEF)
  set_operating_conditions -analysis_type on_chip_variation
} message]} {
  lappend problems "does not read: $message"
  puts "standalone constraints: $sdc_file"
  foreach problem $problems { puts "  $problem" }
  exit 1
}

# =============================================================================
# Every port constrained
# =============================================================================

with_output_to_variable setup_report {
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
    -no_clock -multiple_clock -loops -generated_clocks
}
# Spare flops have their clock pin tied low and are left out of the
# unclocked registers. Every other line of the report is a problem.
proc tied_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $drivers]} {
    return 0
  }
  foreach driver $drivers {
    if {![string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 0
    }
  }
  return 1
}

set unclocked {}
set category ""
foreach line [split [string trim $setup_report] \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[string match "Warning:*" $line]} {
    set category [expr {[string match "*unclocked register/latch pins*" $line] ? "unclocked" : "other"}]
    if {$category eq "unclocked"} continue
  } elseif {$category eq "unclocked"} {
    if {![tied_pin $line]} {
      lappend unclocked $line
    }
    continue
  }
  lappend problems "check_setup: $line"
}
foreach pin $unclocked {
  lappend problems "check_setup: unclocked register pin $pin"
}

# =============================================================================
# Port slacks as the source constraints give them
# =============================================================================

if {[info exists ::env(VIEW_SLACKS)] && $::env(VIEW_SLACKS) ne ""} {
  set input [open $::env(VIEW_SLACKS)]
  set compared 0
  foreach line [split [string trim [read $input]] \n] {
    lassign $line name expected_max expected_min
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      lappend problems "$name: no such port"
      continue
    }
    foreach {side expected} [list max $expected_max min $expected_min] {
      set actual [get_property $port slack_$side]
      if {$expected eq "INF" && $actual eq "INF"} continue
      if {$expected eq "INF" || $actual eq "INF"
          || abs($actual - $expected) > $tolerance} {
        lappend problems "$name: $side slack $actual, source constraints $expected"
      }
      incr compared
    }
  }
  close $input
  puts "standalone constraints: $compared port slacks within $tolerance ns of the source constraints"
}

if {[llength $problems]} {
  puts "standalone constraints: $sdc_file"
  foreach problem [lrange $problems 0 19] { puts "  $problem" }
  if {[llength $problems] > 20} { puts "  and [expr {[llength $problems] - 20}] more" }
  exit 1
}
puts "standalone constraints: $sdc_file reads alone and leaves no port unconstrained"
