# -----------------------------------------------------------------------------
# clock_report.tcl  Insertion delay, skew and latency difference per clock
# -----------------------------------------------------------------------------

set corner   [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set judged   [expr {$corner eq "slow"}]
set report   $::env(CLOCK_REPORT)

# =============================================================================
# Targets
# =============================================================================

# Insertion delay from the clock's port, min and max, in ns
set insertion {
  clk_core {2.2 2.7}
  clk_mac  {2.2 2.7}
  clk_div2 {2.5 3.0}
  clk_div4 {2.5 3.0}
}
set skew_limit       0.6
set difference_limit 0.5
set divided_clocks   {clk_div2 clk_div4}

# =============================================================================
# Design
# =============================================================================

if {[catch {
  set_thread_count 8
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
  if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
  } else {
    estimate_parasitics -placement
  }
} message]} {
  puts stderr "clock report: the design could not be loaded: $message"
  exit 2
}

# =============================================================================
# Insertion delay at every register clock pin
# =============================================================================

# Latency is the late arrival of the rising edge at the pin, counted from the
# clock's port, so a divided clock includes the clk_core path to its gate.
# The divider gates are roots, not sinks, and a macro's clock pin counts
# only for the clock that reaches it.
set gate_insts {}
foreach clock $divided_clocks {
  foreach source [get_property [get_clocks $clock] sources] {
    lappend gate_insts [get_name [get_cells -of_objects $source]]
  }
}

set failures {}
set latency {}
set output [open $report w]
puts $output "Clock insertion delay, $corner corner, [expr {[info exists ::env(SPEF_FILE)] ? "extracted" : "estimated"}] wires"
puts $output ""
puts $output [format "%-10s %6s %8s %8s %8s %8s %8s %14s %6s" \
  clock sinks min_ns max_ns mean_ns skew_ns slew_ns target_ns result]

dict for {clock range} $insertion {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [get_name [get_cells -of_objects $pin]]
    if {$inst in $gate_insts} continue
    if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    lappend failures "$clock has no register clock pins"
    continue
  }

  set least  1e9
  set most  -1e9
  set total  0.0
  set slew   0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    dict set latency [get_name [get_cells -of_objects $pin]] $arrival
    set least [expr {min($least, $arrival)}]
    set most  [expr {max($most, $arrival)}]
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $pins]}]
  set skew [expr {$most - $least}]

  lassign $range low high
  set result pass
  if {$least < $low || $most > $high} {
    set result FAIL
    lappend failures [format "%s insertion %.3f to %.3f ns, outside %.1f to %.1f" $clock $least $most $low $high]
  }
  if {$skew > $skew_limit} {
    set result FAIL
    lappend failures [format "%s skew %.3f ns over %.1f" $clock $skew $skew_limit]
  }
  puts $output [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %14s %6s" \
    $clock [llength $pins] $least $most $mean $skew $slew "$low-$high" $result]
}

# The constraints set no slew limit on clock paths, so the largest slew at
# the clock pins is reported and not judged.
puts $output "slew_ns: largest slew at the clock pins, for information"

# =============================================================================
# Latency difference between clk_core and the divided clocks
# =============================================================================

# Every register pair that a timed path joins, either way, counts.
puts $output ""
puts $output [format "%-20s %6s %14s %6s" crossing pairs difference_ns result]
foreach clock $divided_clocks {
  foreach {from to} [list clk_core $clock $clock clk_core] {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint]
    set pairs 0
    set widest 0.0
    set widest_pair ""
    foreach end $ends {
      set launch  [get_name [get_cells -of_objects [get_property $end startpoint]]]
      set capture [get_name [get_cells -of_objects [get_property $end endpoint]]]
      if {![dict exists $latency $launch] || ![dict exists $latency $capture]} continue
      set difference [expr {abs([dict get $latency $launch] - [dict get $latency $capture])}]
      incr pairs
      if {$difference > $widest} {
        set widest $difference
        set widest_pair "$launch -> $capture"
      }
    }
    set result pass
    if {$pairs == 0} {
      set result FAIL
      lappend failures "no register pair found from $from to $to"
    } elseif {$widest > $difference_limit} {
      set result FAIL
      lappend failures [format "%s to %s latency difference %.3f ns over %.1f (%s)" \
        $from $to $widest $difference_limit $widest_pair]
    }
    puts $output [format "%-20s %6d %14.3f %6s" "$from>$to" $pairs $widest $result]
  }
}

# =============================================================================
# Verdict
# =============================================================================

puts $output ""
if {!$judged} {
  puts $output "not judged: targets hold at the slow corner"
} elseif {[llength $failures]} {
  foreach failure $failures {
    puts $output "FAIL $failure"
  }
} else {
  puts $output "every clock target is met"
}
close $output

set text [read [set input [open $report]]]
close $input
puts $text

if {$judged && [llength $failures]} {
  exit 1
}
