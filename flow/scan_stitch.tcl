# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock tree and location
# -----------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(FLOW_RESULTS)/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Clock tree of each scan flop
# =============================================================================

# Each tree is named by the cell that drives it. The divided clocks are
# trees of their own behind the divider gates. Hierarchy separators in the
# database's names are escaped, and are compared without the escape.
set tree_roots {
  core u_clkrst/u_core_mux/u_cell
  div2 u_clkrst/u_div2_gate/u_cell
  div4 u_clkrst/u_div4_gate/u_cell
  mac  u_clkrst/u_mac_mux/u_cell
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers, inverters and register clock gates between a flop and its root
# are passed through.
proc tree_of {net roots} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [string map {\\/ /} [$inst getName]]
    dict for {tree root} $roots {
      if {$name eq $root} {
        return $tree
      }
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend input [$iterm getNet]
      }
    }

    # A register clock gate passes the clock at its clock pin.
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
      set input [[$inst findITerm CLK] getNet]
    }
    if {[llength $input] != 1} {
      return ""
    }
    set net [lindex $input 0]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Spare flops have their clock tied low and stay off the chains.
set flops {}
set untraced {}
set spare_flops 0
lassign $::env(SPARE_TIE_CELL) tie_master tie_pin
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_driver [net_driver $clock_net]
  if {$clock_driver ne "NULL" && [[[$clock_driver getInst] getMaster] getName] eq $tie_master} {
    incr spare_flops
    continue
  }
  set tree [tree_of $clock_net $tree_roots]
  if {$tree eq ""} {
    lappend untraced [$inst getName]
    continue
  }
  lassign [centre $inst] x y
  dict lappend flops $tree [list $inst $x $y]
}
if {[llength $untraced]} {
  error "[llength $untraced] scan flops on no known clock tree, such as [lrange $untraced 0 4]"
}

# =============================================================================
# Chains per tree
# =============================================================================

# Every tree gets a chain, and each further chain goes to the tree whose
# chains are then longest, so no chain changes tree.
set chain_count 8
set chains_of {}
dict for {tree members} $flops {
  dict set chains_of $tree 1
}
for {set spare [expr {$chain_count - [dict size $flops]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set most 0
  dict for {tree members} $flops {
    set length [expr {double([llength $members]) / [dict get $chains_of $tree]}]
    if {$length > $most} {
      set most $length
      set longest $tree
    }
  }
  dict incr chains_of $longest
}

# =============================================================================
# Order by location
# =============================================================================

# A tree's flops are cut into upright strips of equal count. Each chain runs
# north through the west half of its strip and back south through the east
# half, in bands of a few rows whose direction alternates, so it starts and
# ends near the scan ports on the south edge.
set band 30.0

proc banded {members band upward} {
  set rows {}
  foreach member $members {
    set row [expr {int(floor([lindex $member 2] / $band))}]
    dict lappend rows $row $member
  }
  set order {}
  set eastward 1
  set row_keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set row_keys [lreverse $row_keys]
  }
  foreach row $row_keys {
    set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -real $direction -index 1 [dict get $rows $row]]
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# A chain must not end on the first stage of a synchronizer.
proc first_stage {inst} {
  regexp {(^|/)meta(\[[0-9]+\])?(\$|$)} [plain_name $inst]
}

set chains {}
dict for {tree members} $flops {
  set count [dict get $chains_of $tree]
  set members [lsort -real -index 1 $members]
  set total [llength $members]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last  [expr {($strip + 1) * $total / $count - 1}]
    set part [lrange $members $first $last]
    set half [expr {[llength $part] / 2}]
    set order [concat [banded [lrange $part 0 [expr {$half - 1}]] $band 1] \
                      [banded [lrange $part $half end] $band 0]]
    set tail [llength $order]
    while {[first_stage [lindex $order [expr {$tail - 1}] 0]]} {
      incr tail -1
    }
    if {$tail < [llength $order]} {
      set order [concat [lrange $order 0 [expr {$tail - 2}]] [lrange $order $tail end] \
                        [lrange $order [expr {$tail - 1}] [expr {$tail - 1}]]]
    }
    if {[first_stage [lindex $order end 0]]} {
      error "chain of tree $tree ends on a synchronizer's first stage"
    }
    lappend chains [list $tree [lindex $order 0 1] $order]
  }
}

# The functional constraints time each scan port against the tree that
# SCAN_CHAIN_TREES gives it. A tree's chains go to its ports from west to
# east, by where they start.
set chains [lsort -real -index 1 $chains]
set port_chains {}
set index 0
foreach tree $::env(SCAN_CHAIN_TREES) {
  set position [lsearch -exact -index 0 $chains $tree]
  if {$position < 0} {
    error "scan port $index is for the $tree tree, which has no chain left"
  }
  lappend port_chains [lindex $chains $position]
  set chains [lreplace $chains $position $position]
  incr index
}
if {[llength $chains]} {
  error "[llength $chains] chains have no scan port of their tree in SCAN_CHAIN_TREES"
}
set chains $port_chains

# =============================================================================
# Stitching
# =============================================================================

proc output_net {inst pin} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc port_centre {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The RTL ties each scan output low. The tie goes, and a buffer from the
# last flop drives the port. Each scan input gets a buffer as well.
set port_buffer [$db findMaster sg13g2_buf_2]
set record [open $::env(FLOW_RESULTS)/scan_chains.txt w]
puts $record "# Generated by flow/scan_stitch.tcl from the placed layout"
puts $record [format "%-6s %-9s %-5s %s" chain position tree instance]

set summary {}
set index 0
foreach chain $chains {
  lassign $chain tree start order

  set in_port  [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set in_net   [$in_port getNet]
  set tie_net  [$out_port getNet]
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  $out_port disconnect
  odb::dbNet_destroy $tie_net

  set in_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
  set chain_in  [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm X] connect $chain_in
  place_near $in_buffer {*}[port_centre "scan_in\[$index\]"]

  set previous $chain_in
  set position 0
  foreach member $order {
    set inst [lindex $member 0]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $inst Q]
    puts $record [format "%-6d %-9d %-5s %s" $index $position $tree [plain_name $inst]]
    incr position
  }

  set out_net    [odb::dbNet_create $block "scan_out\[$index\]"]
  set out_buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  $out_port connect $out_net
  place_near $out_buffer {*}[port_centre "scan_out\[$index\]"]

  lappend summary [list $index $tree $position]
  incr index
}
close $record

# The port buffers are kept, since repairs in the functional mode, where the
# chains are not timed, would take them out.
set_dont_touch [get_cells {scan_in_buffer_* scan_out_buffer_*}]

# =============================================================================
# Legalization and repair
# =============================================================================

# The chains' long hops and the scan enable are buffered by the usual
# repair, which also covers ports under case analysis.
detailed_placement
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

global_connect
source flow/supply_check.tcl
check_supplies stitched

# =============================================================================
# Reports and results
# =============================================================================

set scan_report [open $::env(FLOW_REPORTS)/scan_chains.rpt w]
puts $scan_report [format "%-6s %-5s %8s" chain tree flops]
foreach line $summary {
  puts $scan_report [format "%-6d %-5s %8d" {*}$line]
}

# Scan enable tree: buffers and inverters, depth and the largest fanout
proc net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc enable_tree {net depth} {
  set buffers 0
  set deepest $depth
  set widest 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set widest [llength $loads]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set output [net_driver_of $inst]
    lassign [enable_tree [$output getNet] [expr {$depth + 1}]] more below wide
    incr buffers [expr {$more + 1}]
    set deepest [expr {max($deepest, $below)}]
    set widest  [expr {max($widest, $wide)}]
  }
  list $buffers $deepest $widest
}
lassign [enable_tree [$block findNet scan_en] 0] buffers depth widest
puts $scan_report "scan_en tree: $buffers cells, $depth levels, fanout at most $widest"
puts $scan_report "spare flops left off the chains: $spare_flops"
close $scan_report

source flow/timing_report.tcl
estimate_parasitics -placement
report_slack_by_group stitched
report_design_area

write_db  $::env(FLOW_RESULTS)/stitched.odb
write_def $::env(FLOW_RESULTS)/stitched.def
