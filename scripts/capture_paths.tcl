# -----------------------------------------------------------------------------
# capture_paths.tcl  Worst capture paths between the functional clock trees
# -----------------------------------------------------------------------------

set corner  $::env(CAPTURE_CORNER)
set report  $::env(CAPTURE_REPORT)
set threads [expr {[info exists ::env(CAPTURE_THREADS)] ? $::env(CAPTURE_THREADS) : 4}]

# =============================================================================
# Design
# =============================================================================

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
read_sdc $::env(CAPTURE_SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

# =============================================================================
# Functional trees
# =============================================================================

# In capture every flop is clocked by scan_clk, through the functional trees
# below the two root multiplexers. The divider gates start trees of their
# own. Each tree is collected by walking forward from its root through the
# buffers and delay cells to the clock pins that it reaches.
set roots {
  clk_core u_clkrst/u_core_mux/u_cell/X
  clk_mac  u_clkrst/u_mac_mux/u_cell/X
  clk_div2 u_clkrst/u_div2_gate/u_cell/GCLK
  clk_div4 u_clkrst/u_div4_gate/u_cell/GCLK
}
set gate_cells {u_clkrst/u_div2_gate/u_cell u_clkrst/u_div4_gate/u_cell}

proc tree_sinks {root gate_cells} {
  set sinks {}
  set drivers [list [get_pins $root]]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      set net [get_nets -of_objects $driver]
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_full_name $cell] in $gate_cells} continue
        if {[get_property $load is_register_clock]} {
          lappend sinks $load
        } else {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next $output
          }
        }
      }
    }
    set drivers $next
  }
  return $sinks
}

set trees {}
set tree_clock_pins [dict create]
set tree_data_pins  [dict create]
foreach {tree root} $roots {
  lappend trees $tree
  set clock_pins [tree_sinks $root $gate_cells]
  if {![llength $clock_pins]} {
    error "capture_paths: no clock pin below $root"
  }
  set cells [get_cells -of_objects $clock_pins]
  dict set tree_clock_pins $tree $clock_pins
  dict set tree_data_pins  $tree [get_pins -of_objects $cells -filter "direction == input"]
}

# =============================================================================
# Worst paths
# =============================================================================

proc worst_path {check from to} {
  set paths [find_timing_paths -path_delay $check -from $from -to $to \
               -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  return [lindex $paths 0]
}

# Hold is judged for every pair of trees. Setup has most of the 40 ns
# period to spare, so only its worst path is given.
set channel [open $report w]
puts $channel "Capture mode, $corner corner: worst hold path from each functional tree to each"
puts $channel ""
puts $channel [format "%-9s %-9s %7s %10s  %s" from to sinks hold "endpoint"]

set worst_hold {}
set worst_hold_between {}
foreach from $trees {
  foreach to $trees {
    set hold [worst_path min [dict get $tree_clock_pins $from] [dict get $tree_data_pins $to]]
    set sinks [llength [dict get $tree_clock_pins $to]]
    if {![llength $hold]} {
      puts $channel [format "%-9s %-9s %7d %10s  %s" $from $to $sinks - "no path"]
      continue
    }
    set hold_slack [get_property $hold slack]
    set endpoint   [get_full_name [get_property $hold endpoint]]
    puts $channel [format "%-9s %-9s %7d %10.3f  %s" $from $to $sinks $hold_slack $endpoint]
    if {![llength $worst_hold] || $hold_slack < [get_property $worst_hold slack]} {
      set worst_hold $hold
    }
    if {$from ne $to && (![llength $worst_hold_between] ||
                         $hold_slack < [get_property $worst_hold_between slack])} {
      set worst_hold_between $hold
    }
  }
}

set setup [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts $channel ""
puts $channel [format "worst setup slack, any path: %.3f ns at %s" [get_property $setup slack] \
  [get_full_name [get_property $setup endpoint]]]
close $channel

if {![llength $worst_hold] || ![llength $worst_hold_between]} {
  error "capture_paths: no register-to-register path was timed"
}

# Both paths in full
report_checks -path_delay min -from [get_property $worst_hold startpoint] \
  -to [get_property $worst_hold endpoint] -format full_clock_expanded -digits 3 \
  >> $report
report_checks -path_delay min -from [get_property $worst_hold_between startpoint] \
  -to [get_property $worst_hold_between endpoint] -format full_clock_expanded -digits 3 \
  >> $report
