# -----------------------------------------------------------------------------
# gate_trial.tcl  Register clock gates judged on the built trees
# -----------------------------------------------------------------------------

source flow/load_corners.tcl
read_db $::env(FLOW_RESULTS)/post_cts.odb

set mode $::env(TRIAL_MODE)
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source flow/eco_procs.tcl
estimate_parasitics -placement

set report [open $::env(TRIAL_REPORT) w]
puts $report "Register clock gates on the built trees, $mode mode, placement estimates"
puts $report ""

# =============================================================================
# Insertion per clock, slow corner
# =============================================================================

# Gated sinks are told by the register gate that drives them, through the
# tree's buffers. The divider gates are roots of the divided clocks.
set divider_gates {u_clkrst/u_div2_gate/u_cell u_clkrst/u_div4_gate/u_cell}

proc gate_of {pin} {
  set net [get_nets -of_objects $pin]
  for {set level 0} {$level < 20} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$master eq $::env(CLOCK_GATE_CELL)} {
      return [expr {[get_name $cell] in $::divider_gates ? "" : [get_name $cell]}]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return ""
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

if {$mode eq "func"} {
  set windows [clock_windows]
  write_windows $report "insertion from each clock's port (ns)" $windows
  puts $report "latest sinks, against the late aim less the fill allowance"
  dict for {clock window} $windows {
    set aim [late_aim $clock $window]
    foreach item [lrange [lreverse [dict get $window arrivals]] 0 4] {
      lassign $item arrival pin
      set gate [gate_of [get_pins $pin]]
      puts $report [format "  %-9s %7.3f %7.3f  %-48s %s" $clock $arrival [expr {$aim - $arrival}] \
        $pin [expr {$gate eq "" ? "free" : $gate}]]
    }
  }
  puts $report ""
}

# =============================================================================
# Gates
# =============================================================================

set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"] {
  if {[get_name $cell] ni $divider_gates} {
    lappend gates $cell
  }
}

# Enable slack at the gate's own check, slow corner; the gate's clock pin
# and the arrival range of the flops behind it
puts $report [format "%d register gates" [llength $gates]]
puts $report [format "  %-56s %8s %7s %7s %7s %5s" gate enable clock_in sink_min sink_max sinks]
set behind {}
foreach pin [all_registers -clock_pins] {
  set gate [gate_of $pin]
  if {$gate ne ""} {
    dict lappend behind $gate [get_property $pin arrival_max_rise]
  }
}
set worst_enable Inf
foreach cell [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} $gates] {
  set name [get_name $cell]
  set enable [get_property [get_pins $name/GATE] slack_max]
  set worst_enable [expr {min($worst_enable, $enable)}]
  set sinks [expr {[dict exists $behind $name] ? [dict get $behind $name] : {}}]
  set low  [expr {[llength $sinks] ? [tcl::mathfunc::min {*}$sinks] : 0.0}]
  set high [expr {[llength $sinks] ? [tcl::mathfunc::max {*}$sinks] : 0.0}]
  puts $report [format "  %-56s %8.3f %7.3f %7.3f %7.3f %5d" $name $enable \
    [get_property [get_pins $name/CLK] arrival_max_rise] $low $high [llength $sinks]]
}
puts $report [format "worst enable setup slack, slow corner: %.3f ns" $worst_enable]
puts $report ""

# =============================================================================
# Hold, fast corner
# =============================================================================

puts $report "worst hold paths into gated and free registers, fast corner"
puts $report [format "  %-10s %8s  %s" sinks slack endpoint]
set gated_pins {}
foreach pin [all_registers -clock_pins] {
  if {[gate_of $pin] ne ""} {
    lappend gated_pins {*}[get_pins -quiet [get_name [get_cells -of_objects $pin]]/D]
  }
}
foreach {label pins} [list gated $gated_pins all [all_registers -data_pins]] {
  set worst ""
  if {[llength $pins]} {
    foreach path [find_timing_paths -path_delay min -corner fast -to $pins -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  if {$worst eq ""} {
    puts $report [format "  %-10s %8s" $label none]
    continue
  }
  puts $report [format "  %-10s %8.3f  %s" $label [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
}
close $report
