# -----------------------------------------------------------------------------
# link_reset_timing.tcl  Slot link reset paths into registers rst_mac_n keeps
# -----------------------------------------------------------------------------

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set corner  [setting LINK_CORNER slow]
set mode    [setting LINK_MODE timing]
set report  $::env(LINK_REPORT)
set netlist [setting NETLIST_FILE ""]
set spef    [setting SPEF_FILE ""]

# The clk_mac side clears the event toggles that cross to clk_core at once,
# and the playout takes them a cycle late. Their synchronizer may therefore
# take a cleared toggle up to one clk_core edge before the link reset's
# synchronizer takes rst_mac_n, less the flops' setup and hold window.
set core_period  8.333
set flop_window  0.5
set order_margin [expr {$flop_window - $core_period}]

set failures {}
proc fail {text} {
  lappend ::failures $text
}

proc finish {} {
  set out [open $::report a]
  foreach text $::failures {
    puts $out "FAIL $text"
  }
  puts $out [expr {[llength $::failures] ? "link reset: FAILED" : "link reset: passed"}]
  close $out
  exec cat $::report >@ stdout
  exit [expr {[llength $::failures] ? 1 : 0}]
}

# =============================================================================
# Design
# =============================================================================

if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach lib $libraries {
    read_liberty $lib
  }
  if {$netlist ne ""} {
    read_verilog $netlist
    link_design $::env(DESIGN_NAME)
  } else {
    read_def $::env(DEF_FILE)
  }
} message]} {
  puts stderr "link reset: the design could not be loaded: $message"
  exit 2
}

set out [open $report w]
puts $out "link reset check, $mode, $corner corner, [expr {$netlist ne "" ? $netlist : $::env(DEF_FILE)}]"
close $out

# =============================================================================
# Constraints
# =============================================================================

# Timing reads the functional constraints. The order of arrivals is taken
# from rst_mac_n alone, with clocks and test inputs set here, since those
# constraints bound the reset inputs with exceptions that a search from the
# port would otherwise skip.
if {$mode eq "timing"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
} else {
  create_clock -name clk_core -period 8.333 [get_ports clk_core]
  create_clock -name clk_mac -period 8.0 [get_ports clk_mac]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_input_delay 0.0 -clock clk_mac [get_ports rst_mac_n]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
}

# The clear arcs from a reset pin to Q are left out of timing by default.
# Timing is updated once without them, which keeps the later updates short.
report_worst_slack -max
set sta_preset_clear_arcs_enabled 1

# =============================================================================
# Link reset pins on clk_core
# =============================================================================

set sync [get_cells u_clkrst/u_link_core_rst_sync/q*]
if {[llength $sync] != 1} {
  fail "the clk_core link synchronizer's last stage was not found ([llength $sync] cells)"
  finish
}

set link_pins {}
set link_cells [dict create]
foreach pin [get_fanout -from [get_pins -of_objects $sync -filter "direction == output"] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "RESET_B"} {
    lappend link_pins $pin
    dict set link_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if {[llength $link_pins] < 100} {
  fail "only [llength $link_pins] reset pins behind the clk_core link synchronizer"
  finish
}

# =============================================================================
# Timing
# =============================================================================

if {$mode eq "timing"} {
  set out [open $report a]
  puts $out [format "%-44s %6d" "reset pins behind the synchronizer" [llength $link_pins]]

  # Only the link registers keep their clear arcs, as in the flow's repair.
  # The other resets assert asynchronously or are released, and each clears
  # every register that it reaches, so their clear arcs carry no path that
  # matters here.
  set other_resets {}
  foreach pin [get_pins -hierarchical */RESET_B] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![dict exists $link_cells $name]} {
      lappend other_resets $cell
    }
  }
  set_disable_timing -from RESET_B -to Q $other_resets
  puts $out [format "%-44s %6d" "other registers, clear arcs left out" [llength $other_resets]]

  # rst_mac_n may reach the link reset pins only through the synchronizer's
  # data input, never through its reset pin.
  set sources {}
  foreach pin [get_fanin -to [get_pins -of_objects $sync -filter "name == RESET_B"] -startpoints_only -flat] {
    lappend sources [get_full_name $pin]
  }
  if {"rst_mac_n" in $sources} {
    puts $out "  the synchronizer's reset pin is reached from [join [lsort $sources] {, }]"
    fail "rst_mac_n clears the clk_core link synchronizer, and through it the link reset pins, without the synchronizer"
  }

  # rst_core_n clears every register, so its paths through the synchronizer
  # are left out as well.
  set_false_path -from [get_ports {rst_core_n rst_mac_n}]

  # Every register and clock gate that the link reset does not clear, with
  # the clear arcs timed, at this corner's check
  set check [expr {$corner eq "slow" ? "max" : "min"}]
  set kept {}
  foreach pin [concat [all_registers -data_pins] [get_pins -hierarchical */GATE]] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $link_cells $cell]} continue
    set slack [get_property $pin slack_$check]
    if {$slack eq "" || $slack > 1e20} continue
    lappend kept [list $slack $pin]
  }
  set kept [lsort -real -index 0 $kept]
  puts $out [format "%-44s %6d" "timed endpoints that the link reset keeps" [llength $kept]]
  puts $out "worst [expr {$check eq "max" ? "setup" : "hold"}] slack, ns, and path from the link synchronizer"
  foreach entry [lrange $kept 0 9] {
    lassign $entry slack pin
    set through [find_timing_paths -from [get_pins -of_objects $sync -filter "direction == input"] \
                   -to $pin -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    set link_slack [expr {[llength $through] ? [format %.3f [get_property [lindex $through 0] slack]] : "none"}]
    puts $out [format "  %-60s %8.3f %8s" [get_full_name $pin] $slack $link_slack]
  }
  close $out
  if {![llength $kept]} {
    fail "no timed endpoint outside the link reset"
  } elseif {[lindex $kept 0 0] < 0.0} {
    fail "[get_full_name [lindex $kept 0 1]] misses by [format %.3f [lindex $kept 0 0]] ns with the clear arcs timed"
  }
  finish
}

# =============================================================================
# Order of arrivals from rst_mac_n
# =============================================================================

proc arrival {end} {
  get_property [lindex [get_property $end points] end] arrival
}

# Arrivals count from each synchronizer's own clock pin.
proc clock_arrival {data_pin} {
  set cell [get_cells -of_objects $data_pin]
  get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise
}

set synchronizer [get_pins u_clkrst/u_link_core_rst_sync/meta*/D]
set ends [find_timing_paths -from [get_ports rst_mac_n] -to $synchronizer -path_delay max \
            -group_path_count 1 -endpoint_path_count 1]
if {![llength $ends]} {
  fail "rst_mac_n does not reach the data input of the clk_core link synchronizer"
  finish
}
set reset_arrival [arrival [lindex $ends 0]]
set reset_arrival [expr {$reset_arrival - [clock_arrival $synchronizer]}]

set toggles [get_pins u_playout/u_sync_link/meta*/D]
set ends [find_timing_paths -from [get_ports rst_mac_n] -to $toggles -path_delay min \
            -group_path_count 100 -endpoint_path_count 1]
set out [open $report a]
puts $out "arrivals from rst_mac_n less the synchronizer's clock arrival, ns"
puts $out [format "  %-58s %8.3f" "clk_core link synchronizer, latest" $reset_arrival]
# Path ends are read out before any pin is queried, which can start a new
# search and leave them stale.
set toggle_arrivals {}
foreach end $ends {
  lappend toggle_arrivals [get_property $end endpoint] [arrival $end]
}
set earliest {}
foreach {pin time} $toggle_arrivals {
  set time [expr {$time - [clock_arrival $pin]}]
  puts $out [format "  %-58s %8.3f" [get_full_name $pin] $time]
  if {$earliest eq "" || $time < $earliest} {
    set earliest $time
  }
}
close $out
if {[llength $toggle_arrivals] != 2 * [llength $toggles] || ![llength $toggles]} {
  fail "rst_mac_n reaches [expr {[llength $toggle_arrivals] / 2}] of [llength $toggles] toggle synchronizer inputs"
} else {
  set margin [expr {$earliest - $reset_arrival}]
  set out [open $report a]
  puts $out [format "%-60s %8.3f" "earliest toggle change after the reset, ns" $margin]
  puts $out [format "%-60s %8.3f" "least allowed, ns" $order_margin]
  close $out
  if {$margin < $order_margin} {
    fail "a toggle change reaches its synchronizer [format %.3f [expr {-$margin}]] ns before rst_mac_n reaches the link synchronizer, more than one clk_core period less $flop_window ns"
  }
}
finish
