# -----------------------------------------------------------------------------
# model_arcs.tcl  Port timing of the routed netlist or of its model
# -----------------------------------------------------------------------------

set source    $::env(ARC_SOURCE)
set top       $::env(DESIGN_NAME)
set transition 0.1
set load       0.020

# Port, kind, clock in the netlist, clock in the model
set arcs {
  smp_data[0]     output clk_div2 clk_core
  smp_valid       output clk_div2 clk_core
  reg_rdata[0]    output clk_div4 clk_core
  reg_ack         output clk_div4 clk_core
  s_axis_tready   output clk_mac  clk_mac
  s_axis_tdata[0] input  clk_mac  clk_mac
  reg_req         input  clk_div4 clk_core
  reg_wdata[0]    input  clk_div4 clk_core
  div_sync        input  clk_core clk_core
}

# =============================================================================
# Design
# =============================================================================

foreach lib $::env(ARC_LIB_FILES) {
  read_liberty $lib
}

if {$source eq "netlist"} {
  read_verilog $::env(ARC_NETLIST)
  link_design $top

  # Clocks and mode of the functional constraints, without their budgets,
  # derates and uncertainty, none of which a model carries
  set input [open $::env(ARC_SDC)]
  set command ""
  foreach line [split [read $input] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*(create_clock|create_generated_clock|set_case_analysis)\s} $command]} {
      eval $command
    }
    set command ""
  }
  close $input
  read_spef $::env(ARC_SPEF)
} elseif {$source eq "model"} {
  read_liberty $::env(ARC_MODEL)

  # Wrapper with the netlist's ports around one instance of the model
  set input [open $::env(ARC_NETLIST)]
  set declarations {}
  set names {}
  foreach line [split [read $input] \n] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^\s;]+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
      break
    }
  }
  close $input
  set wrapper $::env(ARC_WORK)/${top}_model_top.v
  set output [open $wrapper w]
  puts $output "module ${top}_model_top ([join $names {, }]);"
  puts $output [join $declarations \n]
  puts $output "  $top u_model ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $output "endmodule"
  close $output

  read_verilog $wrapper
  link_design ${top}_model_top
  create_clock -name clk_core -period 8.333 [get_ports clk_core]
  create_clock -name clk_mac  -period 8.000 [get_ports clk_mac]
} else {
  error "ARC_SOURCE is $source, not netlist or model"
}

set_propagated_clock [all_clocks]
set_input_transition $transition [all_inputs]
set_load $load [all_outputs]

# =============================================================================
# Port delays
# =============================================================================

# An input is launched at the rising edge of the clock that captures it in
# the design, and an output is captured by the clock that the model refers
# it to. Both delays are zero, and an input's counts from the clock's port,
# since a divided clock would otherwise launch it after its source latency.
foreach {port kind netlist_clock model_clock} $arcs {
  if {$kind eq "input"} {
    set clock [expr {$source eq "netlist" ? $netlist_clock : $model_clock}]
    set_input_delay 0 -clock $clock -source_latency_included [get_ports $port]
  } else {
    set_output_delay 0 -clock $model_clock [get_ports $port]
  }
}

# =============================================================================
# Figures
# =============================================================================

# At an output the late and early delays from the launching edge at zero,
# at an input the setup figure, the capture period less the slack, and the
# hold figure, the slack's negative
set figures [open $::env(ARC_OUTPUT) w]
foreach {port kind netlist_clock model_clock} $arcs {
  if {$kind eq "input"} {
    set clock [expr {$source eq "netlist" ? $netlist_clock : $model_clock}]
    set ends_of [list -from [get_ports $port]]
    set names {setup hold}
  } else {
    set clock $model_clock
    set ends_of [list -to [get_ports $port]]
    set names {late early}
  }
  foreach name $names delay {max min} {
    set ends [find_timing_paths {*}$ends_of -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "$port: no $name path"
    }
    set end [lindex $ends 0]
    set captured [get_name [[$end target_clk_edge] clock]]
    if {$captured ne $clock} {
      error "$port: $name path captured by $captured, not $clock"
    }
    set slack [sta::time_sta_ui [$end slack]]
    switch $name {
      late - early { set value [sta::time_sta_ui [$end data_arrival_time]] }
      setup        { set value [expr {[get_property [get_clocks $clock] period] - $slack}] }
      hold         { set value [expr {-$slack}] }
    }
    puts $figures [list $port $name $value]
  }
}
close $figures
