# -----------------------------------------------------------------------------
# clock_report.tcl  Insertion delay, skew and latency difference per clock
# -----------------------------------------------------------------------------

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set corner   [setting CLOCK_CORNER slow]
set mode     [setting CLOCK_MODE func]
set report   $::env(CLOCK_REPORT)
set summary  [setting CLOCK_SUMMARY ""]
set threads  [setting CLOCK_THREADS 4]
set spef     [setting SPEF_FILE ""]
set judged   [expr {$corner eq "slow" && $mode eq "func"}]

# =============================================================================
# Targets
# =============================================================================

# Clock, the port its insertion delay counts from, and its window in ns
if {$mode eq "func"} {
  set sdc_file $::env(SDC_FILE)
  set targets {
    clk_core {clk_core 2.2 2.7}
    clk_mac  {clk_mac  2.2 2.7}
    clk_div2 {clk_core 2.5 3.0}
    clk_div4 {clk_core 2.5 3.0}
  }
  set divided_clocks {clk_div2 clk_div4}
  set skew_limit     0.6
} else {
  set sdc_file $::env(SHIFT_SDC_FILE)
  set targets {
    scan_clk {scan_clk {} {}}
  }
  set divided_clocks {}
  set skew_limit     {}
}
set difference_limit 0.5
set aim              0.1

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
  read_sdc $sdc_file
  source $::env(LAYER_PARASITICS_FILE)
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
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
# only for the clock that reaches it. In shift the gates pass scan_clk and
# have no generated clock, so every cell that drives a clock is left out.
set gate_insts {}
foreach clock $divided_clocks {
  foreach source [get_property [get_clocks $clock] sources] {
    lappend gate_insts [get_name [get_cells -of_objects $source]]
  }
}

proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc sink_label {pin} {
  set cell [get_cells -of_objects $pin]
  return "[get_full_name $pin] ([get_property $cell ref_name])"
}

set failures {}
set latency  {}
set measured {}

dict for {clock target} $targets {
  lassign $target port low high
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [get_name [get_cells -of_objects $pin]]
    if {$inst in $gate_insts} continue
    if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} continue
    if {$mode ne "func" && [drives_clock [get_cells -of_objects $pin]]} continue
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
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    dict set latency [get_name [get_cells -of_objects $pin]] $arrival
    lappend arrivals $arrival
    if {$arrival < $least} {
      set least $arrival
      set earliest $pin
    }
    if {$arrival > $most} {
      set most $arrival
      set latest $pin
    }
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $pins]}]
  set skew [expr {$most - $least}]

  set result pass
  if {$low ne ""} {
    if {$least < $low || $most > $high} {
      set result FAIL
      lappend failures [format "%s insertion %.3f to %.3f ns, outside %.1f to %.1f" $clock $least $most $low $high]
    }
    set low_margin  [expr {$least - $low}]
    set high_margin [expr {$high - $most}]
    set under_aim 0
    foreach arrival $arrivals {
      if {$arrival - $low < $aim || $high - $arrival < $aim} {
        incr under_aim
      }
    }
  }
  if {$skew_limit ne "" && $skew > $skew_limit} {
    set result FAIL
    lappend failures [format "%s skew %.3f ns over %.1f" $clock $skew $skew_limit]
  }
  if {!$judged} {
    set result -
  }

  set entry [dict create port $port low $low high $high sinks [llength $pins] \
    min $least max $most mean $mean skew $skew slew $slew result $result \
    earliest [sink_label $earliest] latest [sink_label $latest]]
  if {$low ne ""} {
    dict set entry low_margin  $low_margin
    dict set entry high_margin $high_margin
    dict set entry under_aim   $under_aim
  }
  dict set measured $clock $entry
}

# =============================================================================
# Latency difference between clk_core and the divided clocks
# =============================================================================

# Every register pair that a timed path joins, either way, counts once.
set crossings {}
foreach clock $divided_clocks {
  foreach {from to} [list clk_core $clock $clock clk_core] {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint]
    set seen {}
    set widest 0.0
    set widest_pair ""
    foreach end $ends {
      # A path from an input port, such as rst_core_n, joins no register pair.
      set launch_cells [get_cells -of_objects [get_property $end startpoint]]
      if {[llength $launch_cells] != 1} continue
      set launch  [get_name $launch_cells]
      set capture [get_name [get_cells -of_objects [get_property $end endpoint]]]
      if {![dict exists $latency $launch] || ![dict exists $latency $capture]} continue
      if {[dict exists $seen "$launch $capture"]} continue
      dict set seen "$launch $capture" 1
      set launch_latency  [dict get $latency $launch]
      set capture_latency [dict get $latency $capture]
      set difference [expr {abs($launch_latency - $capture_latency)}]
      if {$difference > $widest} {
        set widest $difference
        set widest_pair [format "%s (%.3f) -> %s (%.3f)" \
          $launch $launch_latency $capture $capture_latency]
      }
    }
    set pairs [dict size $seen]
    set result pass
    if {$pairs == 0} {
      set result FAIL
      lappend failures "no register pair found from $from to $to"
    } elseif {$widest > $difference_limit} {
      set result FAIL
      lappend failures [format "%s to %s latency difference %.3f ns over %.1f (%s)" \
        $from $to $widest $difference_limit $widest_pair]
    }
    if {!$judged} {
      set result -
    }
    dict set crossings "$from>$to" [dict create pairs $pairs difference $widest \
      margin [expr {$difference_limit - $widest}] result $result pair $widest_pair]
  }
}

# =============================================================================
# Report
# =============================================================================

set wires [expr {$spef ne "" ? "extracted" : "estimated"}]
set output [open $report w]
puts $output "Clock insertion delay, $corner corner, $mode mode, $wires wires"
if {$judged} {
  puts $output "The specification's windows and limits are judged at this corner."
} elseif {$mode eq "func"} {
  puts $output "Not judged: the specification's windows and limits apply at the slow corner."
} else {
  puts $output "Not judged: the specification sets no target for scan_clk."
}

# Summary
puts $output ""
puts $output [format "%-10s %6s %8s %8s %8s %8s %8s %14s %6s" \
  clock sinks min_ns max_ns mean_ns skew_ns slew_ns target_ns result]
dict for {clock entry} $measured {
  dict with entry {
    set window [expr {$low ne "" ? "$low-$high" : "none"}]
    puts $output [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %14s %6s" \
      $clock $sinks $min $max $mean $skew $slew $window $result]
  }
}

# The constraints set no slew limit on clock paths, so the largest slew at
# the clock pins is reported and not judged.
puts $output "slew_ns: largest slew at the clock pins, for information"

# One section per clock
dict for {clock entry} $measured {
  dict with entry {
    puts $output ""
    puts $output "$clock, from port $port"
    puts $output [format "  %-12s %d" sinks $sinks]
    puts $output [format "  %-12s %.3f ns  %s" earliest $min $earliest]
    puts $output [format "  %-12s %.3f ns  %s" latest $max $latest]
    puts $output [format "  %-12s %.3f ns" mean $mean]
    if {$skew_limit eq ""} {
      puts $output [format "  %-12s %.3f ns  no limit" skew $skew]
    } else {
      puts $output [format "  %-12s %.3f ns  limit %.1f" skew $skew $skew_limit]
    }
    if {$low eq ""} {
      puts $output [format "  %-12s none" window]
    } elseif {$corner eq "slow"} {
      puts $output [format "  %-12s %.1f to %.1f ns" window $low $high]
      foreach {name value} [list "low margin" $low_margin "high margin" $high_margin] {
        set flag [expr {$value < $aim ? "  under aim" : ""}]
        puts $output [format "  %-12s %.3f ns%s" $name $value $flag]
      }
      puts $output [format "  %-12s %d sinks within %.1f ns of an edge" "under aim" $under_aim $aim]
    } else {
      puts $output [format "  %-12s %.1f to %.1f ns at the slow corner, no margin here" window $low $high]
    }
  }
}

# Crossings
if {[dict size $crossings]} {
  puts $output ""
  puts $output "Latency difference at the registers that exchange data, limit $difference_limit ns"
  puts $output ""
  puts $output [format "%-20s %6s %14s %10s %6s" crossing pairs difference_ns margin_ns result]
  dict for {name entry} $crossings {
    dict with entry {
      puts $output [format "%-20s %6d %14.3f %10.3f %6s" $name $pairs $difference $margin $result]
    }
  }
  puts $output ""
  puts $output "Widest pair of each crossing, launch and capture with their latency in ns"
  dict for {name entry} $crossings {
    puts $output [format "  %-18s %s" $name [dict get $entry pair]]
  }
}

# Verdict
puts $output ""
if {$mode ne "func"} {
  puts $output "not judged: no clock target in $mode mode"
} elseif {!$judged} {
  puts $output "not judged: targets hold at the slow corner"
} elseif {[llength $failures]} {
  foreach failure $failures {
    puts $output "FAIL $failure"
  }
} else {
  puts $output "every clock target is met"
}
close $output

# =============================================================================
# Summary file
# =============================================================================

# One line per figure: corner, mode, clock or crossing, quantity, value
if {$summary ne ""} {
  set output [open $summary w]
  puts $output "corner,mode,subject,quantity,value"
  dict for {clock entry} $measured {
    foreach quantity {sinks min max mean skew slew low_margin high_margin under_aim result} {
      if {![dict exists $entry $quantity]} continue
      set value [dict get $entry $quantity]
      if {[string is double -strict $value] && ![string is integer -strict $value]} {
        set value [format %.3f $value]
      }
      puts $output "$corner,$mode,$clock,$quantity,$value"
    }
  }
  dict for {name entry} $crossings {
    foreach quantity {pairs difference margin result} {
      set value [dict get $entry $quantity]
      if {[string is double -strict $value] && ![string is integer -strict $value]} {
        set value [format %.3f $value]
      }
      puts $output "$corner,$mode,$name,$quantity,$value"
    }
  }
  close $output
}

set text [read [set input [open $report]]]
close $input
puts $text

if {$judged && [llength $failures]} {
  exit 1
}
