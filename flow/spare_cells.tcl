# -----------------------------------------------------------------------------
# spare_cells.tcl  Spare-cell clusters on the routed block
# -----------------------------------------------------------------------------

source flow/load_corners.tcl
read_db $::env(FLOW_RESULTS)/eco_capture.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# Free room
# =============================================================================

# Cells as they stand, fill aside
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  dict set fill_masters $name 1
}
set start {}
foreach inst [$block getInsts] {
  if {[dict exists $fill_masters [[$inst getMaster] getName]]} continue
  dict set start [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Macros with their halos, and placement blockages
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set keepout {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepout [list [expr {[$box xMin] - round($halo_x * $dbu)}] \
                        [expr {[$box yMin] - round($halo_y * $dbu)}] \
                        [expr {[$box xMax] + round($halo_x * $dbu)}] \
                        [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows by their lower edge
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  set site_width  [[$row getSite] getWidth]
  set row_height  [[$row getSite] getHeight]
}

# Fill cells of each row, and the runs of abutting fill that spares may take
set fillers {}
foreach inst [$block getInsts] {
  if {![dict exists $fill_masters [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
if {![dict size $fillers]} {
  error "no fill cells of FILL_CELLS in the rows: nowhere to put spares"
}

set runs {}
dict for {y cells} $fillers {
  set row_runs {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1
    if {[llength $row_runs] && [lindex $row_runs end 1] == $x0} {
      lset row_runs end 1 $x1
    } else {
      lappend row_runs [list $x0 $x1]
    }
  }
  foreach box $keepout {
    lassign $box kx0 ky0 kx1 ky1
    if {$y >= $ky1 || $y + $row_height <= $ky0} continue
    set kept {}
    foreach run $row_runs {
      lassign $run x0 x1
      if {$x1 <= $kx0 || $x0 >= $kx1} {
        lappend kept $run
        continue
      }
      set left [expr {$x0 + ($kx0 - $x0) / $site_width * $site_width}]
      if {$left > $x0} {
        lappend kept [list $x0 $left]
      }
      set right [expr {$x1 - ($x1 - $kx1) / $site_width * $site_width}]
      if {$right < $x1} {
        lappend kept [list $right $x1]
      }
    }
    set row_runs $kept
  }
  dict set runs $y $row_runs
}

# =============================================================================
# Cluster centres
# =============================================================================

# An even grid over the core, centred in it; points over a macro, its halo
# or a blockage are left out.
set pitch   [expr {round($::env(SPARE_CLUSTER_PITCH) * $dbu)}]
set core    [$block getCoreArea]
set columns [expr {[$core dx] / $pitch}]
set lines   [expr {[$core dy] / $pitch}]
set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]

set centres {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $line * $pitch}]
    set inside 0
    foreach box $keepout {
      lassign $box kx0 ky0 kx1 ky1
      if {$x >= $kx0 && $x < $kx1 && $y >= $ky0 && $y < $ky1} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend centres [list $x $y]
    }
  }
}
if {![llength $centres]} {
  error "no cluster centre of pitch $::env(SPARE_CLUSTER_PITCH) um lies over the standard cells"
}

# =============================================================================
# Placement
# =============================================================================

# The free place nearest to a point, no further from it than reach in x and
# in y. The cell goes there, in the row's orientation, and the fill cells
# under it come out.
proc place_spare {name master_name x y reach} {
  global block dbu runs fillers row_orient site_width row_height
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set best  {}
  dict for {row_y row_runs} $runs {
    set distance_y [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$distance_y > $reach} continue
    set index 0
    foreach run $row_runs {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width && $x1 > $x - $reach && $x0 < $x + $reach} {
        set left [expr {$x - $width / 2}]
        set left [expr {$x0 + round(double($left - $x0) / $site_width) * $site_width}]
        set left [expr {min(max($left, $x0), $x1 - $width)}]
        set distance_x [expr {abs($left + $width / 2 - $x)}]
        set cost [expr {$distance_x + $distance_y}]
        if {$distance_x <= $reach && (![llength $best] || $cost < [lindex $best 0])} {
          set best [list $cost $row_y $index $left]
        }
      }
      incr index
    }
  }
  if {![llength $best]} {
    error "no free room for $name ($master_name) within [expr {$reach / $dbu}] um of\
           [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  }

  lassign $best cost row_y index left
  lassign [lindex [dict get $runs $row_y] $index] x0 x1
  set pieces {}
  if {$left > $x0} {
    lappend pieces [list $x0 $left]
  }
  if {$left + $width < $x1} {
    lappend pieces [list [expr {$left + $width}] $x1]
  }
  dict set runs $row_y [lreplace [dict get $runs $row_y] $index $index {*}$pieces]

  set kept {}
  foreach cell [dict get $fillers $row_y] {
    lassign $cell fx0 fx1 filler
    if {$fx1 > $left && $fx0 < $left + $width} {
      odb::dbInst_destroy $filler
      incr ::fillers_removed
    } else {
      lappend kept $cell
    }
  }
  dict set fillers $row_y $kept

  place_inst -name $name -cell $master_name -orientation [dict get $row_orient $row_y] \
    -location [list [expr {double($left) / $dbu}] [expr {double($row_y) / $dbu}]]
  $block findInst $name
}

lassign $::env(SPARE_TIE_CELL) tie_master tie_pin
set fillers_removed 0
set spares   {}
set tie_nets {}

# Widest cells first. Fill runs as long as a flop are few where the logic is
# dense, so the flop may lie anywhere within half a pitch of its grid point,
# and the cluster's other cells and ties gather within a quarter pitch of it.
set cluster_cells {}
foreach {master_name kind count} $::env(SPARE_CLUSTER_CELLS) {
  lappend cluster_cells [list $master_name $kind $count \
    [[[ord::get_db] findMaster $master_name] getWidth]]
}
set cluster_cells [lsort -integer -decreasing -index 3 $cluster_cells]

global_route -start_incremental

set cluster 0
foreach centre $centres {
  lassign $centre x y
  set label [format "spare_%02d" $cluster]
  set reach [expr {$pitch / 2}]
  set members {}
  foreach entry $cluster_cells {
    lassign $entry master_name kind count
    regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1} function
    for {set index 0} {$index < $count} {incr index} {
      set inst [place_spare ${label}_${function}_$index $master_name $x $y $reach]
      if {![llength $members]} {
        set box   [$inst getBBox]
        set x     [expr {([$box xMin] + [$box xMax]) / 2}]
        set y     [expr {([$box yMin] + [$box yMax]) / 2}]
        set reach [expr {$pitch / 4}]
      }
      lappend members $inst
      dict set spares [$inst getName] [list $cluster $kind]
    }
  }

  # Inputs in the order of their cells from west to east, shared evenly
  # among as few tie cells as the fanout allows
  set inputs {}
  foreach inst [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
  }
  set tie_count [expr {(([llength $inputs] + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT))}]
  set share     [expr {([llength $inputs] + $tie_count - 1) / $tie_count}]
  for {set index 0} {$index < $tie_count} {incr index} {
    set loads [lrange $inputs [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set tie [place_spare ${label}_tie_$index $tie_master \
               [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] $reach]
    set net_name ${label}_low_$index
    make_net $net_name
    connect_pin $net_name [$tie getName]/$tie_pin
    foreach iterm $loads {
      connect_pin $net_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lappend tie_nets $net_name
    dict set spares [$tie getName] [list $cluster tie]
  }
  incr cluster
}

# dont_touch keeps later repairs off the spares and their tie nets; without
# it remove_buffers takes the spare buffers. The flops stay free, since a
# dont_touch flop stops the clock tree builder (ODB-0370).
foreach {name entry} $spares {
  if {[lindex $entry 1] ne "scan_flop"} {
    set_dont_touch $name
  }
}
foreach net_name $tie_nets {
  set_dont_touch $net_name
}

global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/congestion_spares.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source flow/supply_check.tcl
check_supplies spares

# =============================================================================
# Routing
# =============================================================================

detailed_route -output_drc $::env(FLOW_REPORTS)/drc_spares.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/antenna_spares.rpt]
if {$antennas > 0} {
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route -output_drc $::env(FLOW_REPORTS)/drc_spares_antenna.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/antenna_spares.rpt]
}

drt::check_drc -output_file $::env(FLOW_REPORTS)/drc_check_spares.rpt -marker_name spares
set drc [[$block findMarkerCategory spares] getMarkerCount]

set unrouted {}
foreach net_name $tie_nets {
  if {[[$block findNet $net_name] getWire] eq "NULL"} {
    lappend unrouted $net_name
  }
}

# Cells of the start that moved, changed or went
set disturbed {}
dict for {name state} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state} {
    lappend disturbed $name
  }
}

# =============================================================================
# Spare list
# =============================================================================

set members {}
dict for {name entry} $spares {
  dict lappend members [lindex $entry 0] $name
}

set list_file [open $::env(FLOW_RESULTS)/spare_cells.txt w]
puts $list_file "# Spare and tie cells by cluster: instance, cell, kind, x and y of the lower"
puts $list_file "# left corner in um, orientation. A cluster's centre is that of its cells' box."
dict for {cluster names} $members {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  puts $list_file ""
  puts $list_file [format "cluster %-22s centre %10.3f %10.3f" [format "spare_%02d" $cluster] \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $list_file [format "%-22s %-16s %-10s %10.3f %10.3f %s" $name [[$inst getMaster] getName] \
      [lindex [dict get $spares $name] 1] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [$inst getOrient]]
  }
}
close $list_file

# =============================================================================
# Report
# =============================================================================

# Logic cells are standard cells with an input: fill, antenna and tie cells
# aside.
set logic_count 0
set logic_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {"INPUT" ni [lmap mterm [$master getMTerms] {$mterm getIoType}]} continue
  incr logic_count
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set kind_count {}
set kind_area  {}
foreach {master_name kind count} "$::env(SPARE_CLUSTER_CELLS) $tie_master tie 1" {
  dict set kind_count $kind 0
  dict set kind_area  $kind 0.0
}
dict for {name entry} $spares {
  set kind [lindex $entry 1]
  set master [[$block findInst $name] getMaster]
  dict incr kind_count $kind
  dict set kind_area $kind [expr {[dict get $kind_area $kind] +
                                  double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set spare_count [expr {[dict size $spares] - [dict get $kind_count tie]}]
set spare_area  [expr {[tcl::mathop::+ {*}[dict values $kind_area]] - [dict get $kind_area tie]}]

set report [open $::env(FLOW_REPORTS)/spare_cells.rpt w]
puts $report "Spare cells on the routed block, tied low, outputs open"
puts $report ""
puts $report [format "%-34s %10d" "clusters" [dict size $members]]
puts $report [format "%-34s %10.1f" "cluster pitch (um)" $::env(SPARE_CLUSTER_PITCH)]
puts $report [format "%-34s %10d" "inputs on one tie cell, at most" $::env(SPARE_TIE_FANOUT)]
puts $report ""
puts $report [format "%-34s %10s %12s" "kind" "cells" "area (um2)"]
dict for {kind count} $kind_count {
  if {$kind eq "tie"} continue
  puts $report [format "  %-32s %10d %12.1f" $kind $count [dict get $kind_area $kind]]
}
puts $report [format "  %-32s %10d %12.1f" "spare cells" $spare_count $spare_area]
puts $report [format "  %-32s %10d %12.1f" "tie cells added ($tie_master)" \
  [dict get $kind_count tie] [dict get $kind_area tie]]
puts $report ""
puts $report [format "%-34s %10s %12s" "logic cells" "cells" "area (um2)"]
puts $report [format "  %-32s %10d %12.1f" "without spares" \
  [expr {$logic_count - $spare_count}] [expr {$logic_area - $spare_area}]]
puts $report [format "  %-32s %10d %12.1f" "with spares" $logic_count $logic_area]
puts $report [format "  %-32s %10.2f %12.2f" "spares (%)" \
  [expr {100.0 * $spare_count / ($logic_count - $spare_count)}] \
  [expr {100.0 * $spare_area / ($logic_area - $spare_area)}]]
puts $report ""
puts $report [format "%-34s %10d" "fill cells taken out" $fillers_removed]
puts $report [format "%-34s %10d" "tie nets routed" [expr {[llength $tie_nets] - [llength $unrouted]}]]
puts $report [format "%-34s %10d" "tie nets left open" [llength $unrouted]]
puts $report [format "%-34s %10d" "routing violations" $drc]
puts $report [format "%-34s %10d" "antenna violations" $antennas]
puts $report [format "%-34s %10d" "cells moved, changed or removed" [llength $disturbed]]
close $report

if {[llength $unrouted] || $drc || $antennas || [llength $disturbed]} {
  error "spare cells: [llength $unrouted] tie nets open, $drc routing and $antennas antenna\
         violations, [llength $disturbed] cells of the start disturbed such as\
         [lrange $disturbed 0 4]; see $::env(FLOW_REPORTS)/spare_cells.rpt"
}

# =============================================================================
# Results
# =============================================================================

write_db  $::env(FLOW_RESULTS)/spares.odb
write_def $::env(FLOW_RESULTS)/release.def
