# -----------------------------------------------------------------------------
# check_chip_ports.tcl  Edge relations of difrx ports in a chip session
# -----------------------------------------------------------------------------

set instance u_rx0

# Model pin, direction, setup relation in ns (capture less launch edge).
# Hold is checked at the launch edge.
set expected {
  smp_data[0]     output 16.666
  smp_valid       output 16.666
  reg_ack         output 33.332
  reg_rdata[0]    output 33.332
  reg_req         input  33.332
  reg_wdata[0]    input  33.332
  div_sync        input  8.333
  s_axis_tdata[0] input  8.000
  s_axis_tready   output 8.000
}
set tolerance 0.002

# =============================================================================
# Chip
# =============================================================================

foreach lib $::env(CHIP_LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(CHIP_MODEL)
read_verilog $::env(CHIP_NETLIST)
link_design chip
read_sdc $::env(CHIP_SDC)
if {$::env(CHIP_FRAGMENT) ne ""} {
  read_sdc $::env(CHIP_FRAGMENT)
}

# =============================================================================
# Launch and capture edge of each port path
# =============================================================================

# Clocks, edge times and slack of the worst path, as the path report gives them
proc worst_path {args} {
  set command [list report_checks {*}$args -group_path_count 1 -digits 3]
  with_output_to_variable report $command
  set clocks {}
  set times {}
  foreach {match time clock} [regexp -all -inline -line \
      {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $report] {
    lappend times $time
    lappend clocks $clock
  }
  if {[llength $times] != 2 || ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $report -> slack]} {
    return {}
  }
  return [list {*}$clocks {*}$times $slack]
}

set failures 0
puts [format "%-16s %-5s %-10s %-10s %9s %9s %9s" pin check launch capture relation expected slack]
foreach {name direction setup_relation} $expected {
  set pin $instance/$name
  foreach {check delay want} [list setup max $setup_relation hold min 0.0] {
    set through [expr {$direction eq "input" ? "-to" : "-through"}]
    set path [worst_path $through [get_pins $pin] -path_delay $delay]
    if {![llength $path]} {
      puts "$name: no $check path"
      incr failures
      continue
    }
    lassign $path launch_clock capture_clock launch capture slack
    set relation [expr {$capture - $launch}]
    set verdict ""
    if {abs($relation - $want) > $tolerance} {
      append verdict "  wrong edge relation"
      incr failures
    }
    if {$slack < 0} {
      append verdict "  negative slack"
      incr failures
    }
    puts [format "%-16s %-5s %-10s %-10s %9.3f %9.3f %9.3f%s" $name $check $launch_clock \
            $capture_clock $relation $want $slack $verdict]
  }
}

if {$failures} {
  puts "chip ports: $failures checks failed"
  exit 1
}
puts "chip ports: every port path is timed at its edge relation"
