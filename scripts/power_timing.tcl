# -----------------------------------------------------------------------------
# power_timing.tcl  Clocks, connectivity and setup slack of every cell
# -----------------------------------------------------------------------------

set facts_file $::env(POWER_FACTS)

# =============================================================================
# Routed block at the slow corner
# =============================================================================

foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN_NAME)

# The parasitics are read before the constraints, so that the port budgets
# pick their reference registers on extracted wires, and again after them,
# so that they reach every load that the constraints set. Sign-off reads
# them in the same order.
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $::env(POWER_SPEF)

set ::clock_tree_built 1
source $::env(POWER_SDC)
set clocks [all_clocks]
if {![llength $clocks]} {
  error "$::env(POWER_SDC) defines no clock"
}
foreach clock $clocks {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $::env(POWER_SPEF)

# =============================================================================
# Facts
# =============================================================================

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc clock_names {pin} {
  set names [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  expr {[llength $names] ? [join $names ,] : "-"}
}

proc nanoseconds {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.4f $slack] : "-"}
}

set output [open $facts_file w]
puts $output "worst\tsetup\t[nanoseconds [expr {[sta::worst_slack_cmd max] * 1e9}]]"

# Input ports carry the clock of their input delay. It is read from the
# constraints as written back, because a path search from a port that
# selects a clock (test_mode, scan_clk) does not end.
set written [file join [file dirname $facts_file] [file rootname [file tail $facts_file]].sdc]
write_sdc -no_timestamp $written
set launches {}
set input [open $written]
foreach line [split [read $input] \n] {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]} $line -> clock port]} {
    dict set launches $port $clock
  }
}
close $input
if {![dict size $launches]} {
  error "no input delay found in $written"
}

foreach port [get_ports *] {
  set name [plain $port]
  set net [get_nets -quiet [get_full_name $port]]
  set net_name [expr {[llength $net] ? [plain $net] : "-"}]
  set launch [expr {[dict exists $launches $name] ? [dict get $launches $name] : "-"}]
  puts $output [join [list port $name [get_property $port direction] $net_name \
    [clock_names [sta::get_port_pin $port]] $launch] \t]
}

# One line for each cell and one for each of its connected pins. The slack
# is the worst setup slack of the paths through any pin but a clock pin.
set registers {}
foreach instance [all_registers -cells] {
  dict set registers [plain $instance] 1
}
set count 0
foreach instance [sta::network_leaf_instances] {
  set name [plain $instance]
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    error "$name ([get_property $instance ref_name]) has no Liberty view"
  }
  set kind logic
  if {[dict exists $registers $name]} {
    set kind register
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  }
  set worst ""
  set lines {}
  foreach pin [get_pins -quiet -of_objects $instance] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set port [$pin liberty_port]
    set role -
    if {[get_property $port is_register_clock]} {
      set role register_clock
    } elseif {[get_property $port is_clock]} {
      set role clock
    }
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    if {$role eq "-"} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    lappend lines [join [list pin $name [get_name $pin] $direction [plain $net] $role [clock_names $pin]] \t]
  }
  puts $output [join [list cell $name [get_name $cell] [get_property $cell area] $kind [nanoseconds $worst]] \t]
  if {[llength $lines]} {
    puts $output [join $lines \n]
  }
  incr count
}
close $output
puts "power timing: $count cells written to $facts_file"
