# -----------------------------------------------------------------------------
# cts.tcl  Clock roots, trees and delay lines to the latency targets
# -----------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(FLOW_RESULTS)/stitched.odb
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
source flow/timing_report.tcl
file mkdir $::env(FLOW_REPORTS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_centre {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The longest delay cell that fits the gap within half the shortest one's
# delay, or none
proc choose_delay_cell {gap} {
  set cells $::env(CLOCK_DELAY_CELLS)
  if {![llength $cells]} {
    return ""
  }
  set tolerance [expr {[lindex $cells end] / 2.0}]
  foreach {cell delay} $cells {
    if {$delay <= $gap + $tolerance} {
      return $cell
    }
  }
  return ""
}

proc output_net {name} {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# =============================================================================
# Clock roots
# =============================================================================

# The core clock multiplexer and the divider gates sit under the clk_core
# pin, and the MAC clock multiplexer beside the clk_mac pin, so that each
# tree starts at its port.
set core_mux u_clkrst/u_core_mux/u_cell
set mac_mux  u_clkrst/u_mac_mux/u_cell
set div_gates {
  clk_div2 u_clkrst/u_div2_gate/u_cell
  clk_div4 u_clkrst/u_div4_gate/u_cell
}

lassign [port_centre clk_core] core_x core_y
lassign [port_centre clk_mac]  mac_x mac_y
set root_depth $::env(CLOCK_ROOT_DEPTH)
place_inst -name $core_mux -location [list $core_x [expr {$core_y - $root_depth}]]
place_inst -name [dict get $div_gates clk_div2] \
  -location [list [expr {$core_x - 10}] [expr {$core_y - $root_depth - 10}]]
place_inst -name [dict get $div_gates clk_div4] \
  -location [list [expr {$core_x + 10}] [expr {$core_y - $root_depth - 10}]]
place_inst -name $mac_mux -location [list [expr {$mac_x + $root_depth}] $mac_y]

# Each clock port gets its own buffer ahead of the multiplexer.
set core_box [$block getCoreArea]
foreach port {clk_core clk_mac} {
  lassign [port_centre $port] x y
  set x [expr {min(max($x * $dbu, [$core_box xMin]), [$core_box xMax] - 10 * $dbu) / $dbu}]
  set y [expr {min(max($y * $dbu, [$core_box yMin]), [$core_box yMax] - 10 * $dbu) / $dbu}]
  insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -net $port -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
detailed_placement

# =============================================================================
# Scan clock branches
# =============================================================================

# In shift, scan_clk reaches the MAC clock multiplexer the long way, from
# the north edge to the west edge. A buffer drives that way, and delay cells
# ahead of the core clock multiplexer give the core branch the same delay,
# so that the trees stay in step in shift as well.
lassign [port_centre scan_clk] scan_x scan_y
insert_buffer -buffer_cell $::env(SCAN_CLOCK_BUFFER) -load_pins [get_pins $mac_mux/A1] \
  -location [list $scan_x [expr {$scan_y - $root_depth - 10}]] \
  -buffer_name scan_clock_west -net_name scan_clock_west
set scan_clock_cells [get_cells scan_clock_west*]
estimate_parasitics -placement
for {set steps 0} {$steps < 20} {incr steps} {
  set gap [expr {[get_property [get_pins $mac_mux/A1] arrival_max_rise] -
                 [get_property [get_pins $core_mux/A1] arrival_max_rise]}]
  set chosen [choose_delay_cell $gap]
  if {$chosen eq ""} break
  lappend scan_clock_cells [insert_buffer -buffer_cell $chosen -load_pins [get_pins $core_mux/A1] \
    -location [list $core_x [expr {$core_y - $root_depth}]] \
    -buffer_name scan_clock_core -net_name scan_clock_core]
  estimate_parasitics -placement
}
set scan_report [open $::env(FLOW_REPORTS)/scan_clock_branches.rpt w]
puts $scan_report [format "scan_clk branch difference %.3f ns, %d delay cells on the core branch" \
  [expr {[get_property [get_pins $mac_mux/A1] arrival_max_rise] -
         [get_property [get_pins $core_mux/A1] arrival_max_rise]}] $steps]
close $scan_report
detailed_placement

# The tree builder moves, sizes and copies root cells to suit the tree, so
# the roots are locked in place and kept as they are.
set root_cells [concat $core_mux $mac_mux [dict values $div_gates] \
                  [lmap cell [get_cells {clk_core_port_buffer* clk_mac_port_buffer*}] {get_name $cell}]]
foreach name $root_cells {
  [$block findInst $name] setPlacementStatus LOCKED
  set_dont_touch [get_cells $name]
}
foreach cell $scan_clock_cells {
  set_dont_touch $cell
}

# =============================================================================
# Trees
# =============================================================================

# Fanout is held to the library's limit of 8 at every level, and skew is
# bounded, since the tree builder otherwise spends it on data paths.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $::env(FLOW_REPORTS)/cts.rpt

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# A tree of a few registers can be left unbuffered behind its root cell,
# which sign-off takes for a missing tree. A divider gate on the core
# root's net is the root of its own tree and is kept as it is.
foreach root [concat $core_mux $mac_mux [dict values $div_gates]] {
  set sinks {}
  foreach pin [load_pins [output_net $root]] {
    set cell [get_cells -of_objects $pin]
    if {[get_name $cell] in $root_cells} continue
    if {![regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] && [llength $sinks] <= 10} {
    insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -load_pins $sinks \
      -buffer_name clock_leaf_buffer -net_name clock_leaf
  }
}

# Every register clock gate drives its flops through at least one buffer,
# since the gate's own drive gives slow edges into a bank of eight and a
# bank larger than that breaks the fanout limit.
set register_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"] {
  if {[get_name $cell] ni [dict values $div_gates]} {
    lappend register_gates [get_name $cell]
  }
}
set gate_buffers 0
foreach gate $register_gates {
  set sinks {}
  foreach pin [load_pins [output_net $gate]] {
    if {![regexp {^sg13g2_(buf|inv)_} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks]} {
    insert_buffer -buffer_cell $::env(GATE_BUFFER) -load_pins $sinks \
      -buffer_name gate_buffer -net_name gate_buffered
    incr gate_buffers
  }
}
puts [format "register clock gates: %d, buffers added behind %d" [llength $register_gates] $gate_buffers]

# =============================================================================
# Delay lines
# =============================================================================

# Mean insertion delay at the clock pins that the clock reaches, slow corner.
# A macro's other clock pin and the registers behind a divider are left out.
proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

# Delay cells go in between the root cell and the tree, one at a time, until
# the gap to the target is under half the shortest cell's delay. The root
# cell is under dont_touch, so each cell is put ahead of the tree's first
# pins rather than behind the root.
proc delay_line {root clock target name} {
  set steps 0
  set line {}
  while {1} {
    set chosen [choose_delay_cell [expr {$target - [mean_latency $clock]}]]
    if {$chosen eq "" || $steps >= 40} {
      break
    }
    set inst [[ord::get_db_block] findInst $root]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]

    # A divider gate that the tree builder left on the core root's net is
    # under dont_touch, which the insertion refuses. The gate itself does
    # not change, so the hold is lifted for the insertion alone.
    set loads [load_pins [output_net $root]]
    set held {}
    foreach pin $loads {
      set load_cell [get_cells -of_objects $pin]
      if {[get_name $load_cell] in $::root_cells} {
        lappend held $load_cell
        unset_dont_touch $load_cell
      }
    }
    set cell [insert_buffer -buffer_cell $chosen -load_pins $loads \
                -buffer_name ${name}_delay -net_name ${name}_delayed \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 5}]]]
    foreach load_cell $held {
      set_dont_touch $load_cell
    }
    lappend ::delay_cells $cell
    lappend line $cell
    estimate_parasitics -placement
    incr steps
  }

  # The shortest cell leaves the line up to half its delay from the target,
  # so each cell of the line in turn then takes the master that brings the
  # clock closest to it.
  foreach cell $line {
    set best [get_property $cell ref_name]
    set best_gap [expr {abs($target - [mean_latency $clock])}]
    foreach master $::env(CLOCK_TRIM_CELLS) {
      replace_cell $cell $master
      estimate_parasitics -placement
      set gap [expr {abs($target - [mean_latency $clock])}]
      if {$gap < $best_gap - 0.001} {
        set best $master
        set best_gap $gap
      }
    }
    replace_cell $cell $best
    estimate_parasitics -placement
  }
  return $steps
}

# The clk_core line feeds the divider gates too. The divided clocks get a
# short line of their own behind each gate, so that they arrive a little
# after clk_core, within the allowed difference.
set delay_cells {}
set latency_report [open $::env(FLOW_REPORTS)/cts_latency.rpt w]
puts $latency_report [format "%-10s %10s %10s %8s" clock tree_ns line_ns cells]
foreach {clock root target} [list \
    clk_core $core_mux $::env(CLOCK_CORE_LATENCY) \
    clk_mac  $mac_mux  $::env(CLOCK_MAC_LATENCY)] {
  set tree [mean_latency $clock]
  set cells [delay_line $root $clock $target $clock]
  puts $latency_report [format "%-10s %10.3f %10.3f %8d" $clock $tree [mean_latency $clock] $cells]
}
dict for {clock gate} $div_gates {
  set tree [mean_latency $clock]
  set target [expr {[mean_latency clk_core] + $::env(CLOCK_DIVIDED_OFFSET)}]
  set cells [delay_line $gate $clock $target $clock]
  puts $latency_report [format "%-10s %10.3f %10.3f %8d" $clock $tree [mean_latency $clock] $cells]
}
close $latency_report

# The lines are held from now on, as are the roots.
foreach cell $delay_cells {
  set_dont_touch $cell
}

# =============================================================================
# Legalization and reports
# =============================================================================

detailed_placement
check_placement -verbose
global_connect
source flow/supply_check.tcl
check_supplies cts

estimate_parasitics -placement
report_clock_latency -digits 3 > $::env(FLOW_REPORTS)/clock_latency_cts.rpt
report_clock_skew -digits 3 > $::env(FLOW_REPORTS)/clock_skew_cts.rpt
report_slack_by_group cts
report_design_area

write_db  $::env(FLOW_RESULTS)/cts.odb
write_def $::env(FLOW_RESULTS)/cts.def
