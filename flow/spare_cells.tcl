# -----------------------------------------------------------------------------
# spare_cells.tcl  Spare-cell clusters on a grid, ahead of placement
# -----------------------------------------------------------------------------

# Sourced by the placement step. Each cluster is fixed on its grid point
# before global placement, which then places the logic around it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Keep-outs and rows
# =============================================================================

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

# Row segments by their lower edge: x extent and orientation
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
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
# Cells of a cluster
# =============================================================================

# Each tie cell takes at most SPARE_TIE_FANOUT inputs, so a cluster holds
# its cells and as many ties as its inputs need.
lassign $::env(SPARE_TIE_CELL) tie_master tie_pin
set cluster_cells {}
set input_count 0
foreach {master_name kind count} $::env(SPARE_CLUSTER_CELLS) {
  set master [[ord::get_db] findMaster $master_name]
  regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1} function
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells [list ${function}_$index $master_name $kind [$master getWidth]]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr input_count $count
    }
  }
}
set tie_count [expr {($input_count + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)}]
for {set index 0} {$index < $tie_count} {incr index} {
  lappend cluster_cells [list tie_$index $tie_master tie [[[ord::get_db] findMaster $tie_master] getWidth]]
}

# Widest cells first, dealt to two rows so that both are about as long
set cluster_cells [lsort -integer -decreasing -index 3 $cluster_cells]
set row_cells {{} {}}
set row_widths {0 0}
foreach cell $cluster_cells {
  set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
  lset row_cells $row [concat [lindex $row_cells $row] [list $cell]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 3]}]
}

# =============================================================================
# Placement
# =============================================================================

# The row segment at height y that holds x0 to x1, or none
proc row_segment {y x0 x1} {
  global rows
  if {![dict exists $rows $y]} {
    return {}
  }
  foreach segment [dict get $rows $y] {
    lassign $segment sx0 sx1 orient
    if {$sx0 <= $x0 && $sx1 >= $x1} {
      return $segment
    }
  }
  return {}
}

set spares   {}
set tie_nets {}
set row_ys   [lsort -integer [dict keys $rows]]
set cluster  0
foreach centre $centres {
  lassign $centre x y
  set label [format "spare_%02d" $cluster]

  # The two rows nearest the centre that hold both halves
  set below [lindex $row_ys 0]
  foreach row_y $row_ys {
    if {$row_y + $row_height / 2 <= $y} {
      set below $row_y
    }
  }
  set chosen {}
  foreach offset {0 -1 1 -2 2 -3 3} {
    set lower [expr {$below + $offset * $row_height}]
    set fits 1
    foreach row {0 1} {
      set width [lindex $row_widths $row]
      set left  [expr {$x - $width / 2}]
      set left  [expr {$left - ($left % $site_width)}]
      if {![llength [row_segment [expr {$lower + $row * $row_height}] $left [expr {$left + $width}]]]} {
        set fits 0
      }
    }
    if {$fits} {
      set chosen $lower
      break
    }
  }
  if {$chosen eq ""} {
    error "no rows near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um hold cluster $label"
  }

  set members {}
  set ties {}
  foreach row {0 1} {
    set row_y [expr {$chosen + $row * $row_height}]
    set left  [expr {$x - [lindex $row_widths $row] / 2}]
    set left  [expr {$left - ($left % $site_width)}]
    set orient [lindex [row_segment $row_y $left [expr {$left + [lindex $row_widths $row]}]] 2]
    foreach cell [lindex $row_cells $row] {
      lassign $cell suffix master_name kind width
      set name ${label}_$suffix
      place_inst -name $name -cell $master_name -orientation $orient -status FIXED \
        -location [list [expr {double($left) / $dbu}] [expr {double($row_y) / $dbu}]]
      incr left $width
      dict set spares $name [list $cluster $kind]
      if {$kind eq "tie"} {
        lappend ties [$block findInst $name]
      } else {
        lappend members [$block findInst $name]
      }
    }
  }

  # Inputs in the order of their cells from west to east, shared evenly
  # among the tie cells
  set inputs {}
  foreach inst [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
  }
  set share [expr {([llength $inputs] + $tie_count - 1) / $tie_count}]
  set index 0
  foreach tie [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $ties] {
    set net_name ${label}_low_$index
    make_net $net_name
    connect_pin $net_name [$tie getName]/$tie_pin
    foreach iterm [lrange $inputs [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
      connect_pin $net_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lappend tie_nets $net_name
    incr index
  }
  incr cluster
}

# dont_touch keeps repairs off the spares and their tie nets; without it
# remove_buffers takes the spare buffers. The flops stay free, since a
# dont_touch flop stops the clock tree builder (ODB-0370).
foreach {name entry} $spares {
  if {[lindex $entry 1] ne "scan_flop"} {
    set_dont_touch $name
  }
}
foreach net_name $tie_nets {
  set_dont_touch $net_name
}

# =============================================================================
# Spare list and report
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

set kind_count {}
dict for {name entry} $spares {
  dict incr kind_count [lindex $entry 1]
}
set report [open $::env(FLOW_REPORTS)/spare_cells.rpt w]
puts $report "Spare cells fixed on their grid ahead of placement, inputs tied low, outputs open"
puts $report ""
puts $report [format "%-34s %10d" "clusters" [dict size $members]]
puts $report [format "%-34s %10.1f" "cluster pitch (um)" $::env(SPARE_CLUSTER_PITCH)]
puts $report [format "%-34s %10d" "inputs on one tie cell, at most" $::env(SPARE_TIE_FANOUT)]
puts $report ""
dict for {kind count} $kind_count {
  puts $report [format "  %-32s %10d" $kind $count]
}
close $report
