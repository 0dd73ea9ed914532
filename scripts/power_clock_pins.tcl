# -----------------------------------------------------------------------------
# power_clock_pins.tcl  Flop clock-pin and SRAM port power at the workload
# -----------------------------------------------------------------------------

set run_dir     $::env(POWER_RUN_DIR)
set output_file $::env(POWER_CLOCK_PINS)
set macros      $::env(POWER_MACROS)

# The libraries are taken from the script of sign-off's power session,
# because it reads its own copies of the SRAM views.
set session [open $run_dir/power/power.tcl]
set text [read $session]
close $session
if {![regexp {set ::so::libs \[list ([^\]]+)\]} $text -> libraries]} {
  error "$run_dir/power/power.tcl names no libraries"
}

# =============================================================================
# Routed block at the workload's activity
# =============================================================================

foreach lib $libraries {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN_NAME)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run_dir/power/ports.sdc
namespace eval ::so {}
source $run_dir/activity/activity.tcl

# Sign-off asks for 95% of the pins, so a smaller share means that the
# activity belongs to another netlist.
set pins 0
set annotated 0
foreach instance [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
if {$pins == 0 || $annotated < 0.95 * $pins} {
  error "the workload's activity covers $annotated of $pins pins"
}

# =============================================================================
# Power as sign-off computed it
# =============================================================================

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc power {instance} {
  sta::instance_power $instance [sta::cmd_scene]
}

set output [open $output_file w]
set total 0.0
foreach instance [sta::network_leaf_instances] {
  set total [expr {$total + [lindex [power $instance] 3]}]
}
puts $output "total\t$total"
puts $output "pins\t$annotated\t$pins"

# =============================================================================
# SRAM ports
# =============================================================================

# Each port's share is the instance's power less its power with the port's
# pins (A_*, B_*) held still at their own duty. Every activity is read
# before any is set, because each read after a change propagates the
# activity through the whole block again.
set sram_count 0
foreach instance [sta::network_leaf_instances] {
  if {[get_property $instance ref_name] ni $macros} continue
  incr sram_count
  set name [plain $instance]
  set full [lindex [power $instance] 3]
  set sides {}
  foreach pin [get_pins -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[regexp {^([A-Z])_} [get_name $pin] -> side]} {
      dict lappend sides $side [list $pin {*}[lrange [get_property $pin activity] 0 1]]
    }
  }
  dict for {side entries} $sides {
    foreach entry $entries {
      lassign $entry pin activity duty
      sta::set_power_pin_activity $pin 0.0 $duty
    }
    set still [lindex [power $instance] 3]
    foreach entry $entries {
      lassign $entry pin activity duty
      sta::set_power_pin_activity $pin $activity $duty
    }
    puts $output [join [list sram $name [get_property $instance ref_name] $side \
      [expr {$full - $still}] $full] \t]
  }
}
if {$sram_count == 0} {
  error "no instance of $macros"
}

# =============================================================================
# Clock gates
# =============================================================================

# Toggle rates at each gate's clock input and output, whose ratio is the
# share of the clock's edges that the gate passes on the workload
set gate_cell $::env(POWER_GATE_CELL)
foreach instance [sta::network_leaf_instances] {
  if {[get_property $instance ref_name] ne $gate_cell} continue
  set rates {}
  foreach pin [get_pins -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set rate [lindex [get_property $pin activity] 0]
    if {[get_property $pin direction] eq "output"} {
      dict set rates output $rate
    } elseif {[get_property [$pin liberty_port] is_clock]} {
      dict set rates clock $rate
    }
  }
  if {[dict size $rates] != 2} {
    error "[plain $instance] has no connected clock input or output"
  }
  puts $output [join [list gate [plain $instance] [dict get $rates clock] [dict get $rates output]] \t]
}

# =============================================================================
# Flop clock pins
# =============================================================================

# Every pin of a register but its clock is held still at its own duty, so
# the states that select the clock pin's power tables are kept. What stays
# of the register's internal power is then its clock pin's.
set registers [all_registers -cells]
set before {}
set still {}
foreach instance $registers {
  dict set before $instance [power $instance]
  foreach pin [get_pins -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin direction] ni {input output}} continue
    if {[get_property [$pin liberty_port] is_register_clock]} continue
    lappend still $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0.0 $duty
}
foreach instance $registers {
  lassign [dict get $before $instance] internal switching leakage full
  set clock_pin [lindex [power $instance] 0]
  puts $output [join [list register [plain $instance] [get_property $instance ref_name] \
    $internal $full $clock_pin] \t]
}
close $output
puts "power clock pins: [llength $registers] registers and $sram_count SRAMs in $output_file"
