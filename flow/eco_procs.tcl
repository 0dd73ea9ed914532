# -----------------------------------------------------------------------------
# eco_procs.tcl  Extraction, clock windows and change records for the ECO
# -----------------------------------------------------------------------------

# =============================================================================
# Parasitics
# =============================================================================

# The parasitics of the slow (maximum-RC) and fast (minimum-RC) corners, as
# sign-off extracts them. OpenROAD extracts them from a DEF of the session's
# layout, since the router's own extraction reads up to 0.04 ns less clock
# insertion delay than sign-off's.
proc extract_corners {prefix} {
  write_def ${prefix}_extract.def
  set ::env(VIEW_DEF)       ${prefix}_extract.def
  set ::env(VIEW_SPEF_STEM) $prefix
  set ::env(VIEW_CORNERS)   {slow fast}
  set ::env(VIEW_THREADS)   $::env(NUM_CORES)
  exec openroad -no_splash -no_init -exit flow/extract_corners.tcl > $prefix.extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  file delete ${prefix}_extract.def
}

# Worst slack over every path group
proc worst_slack {check args} {
  set paths [find_timing_paths -path_delay [expr {$check eq "-max" ? "max" : "min"}] \
               -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "no timed path for worst_slack $check $args"
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

# =============================================================================
# Clock windows
# =============================================================================

# Sinks are the register and macro clock pins that a clock reaches, without
# the divider gates, as the clock report counts them. Latency is the late
# rising arrival at the slow corner, from the clock's port.
proc clock_sinks {clock} {
  set gates {}
  foreach other [all_clocks] {
    foreach source [get_property $other sources] {
      if {[catch {get_cells -of_objects $source} cell] || ![llength $cell]} continue
      lappend gates [get_name $cell]
    }
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_name [get_cells -of_objects $pin]] in $gates} continue
    if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} continue
    lappend pins $pin
  }
  return $pins
}

proc clock_windows {} {
  set windows {}
  foreach {clock low high} $::env(CLOCK_WINDOWS) {
    set arrivals {}
    foreach pin [clock_sinks $clock] {
      lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set total 0.0
    foreach item $arrivals {
      set total [expr {$total + [lindex $item 0]}]
    }
    dict set windows $clock [dict create low $low high $high arrivals $arrivals \
      min [lindex $arrivals 0 0] max [lindex $arrivals end 0] \
      mean [expr {$total / [llength $arrivals]}] \
      earliest [lindex $arrivals 0 1] latest [lindex $arrivals end 1]]
  }
  return $windows
}

# Latest arrival aimed at: the margin inside the window, less what the fill
# will add
proc late_aim {clock window} {
  set fill_delay [dict get $::env(CLOCK_FILL_DELAY) $clock]
  expr {[dict get $window high] - $::env(CLOCK_WINDOW_MARGIN) - $fill_delay}
}

# Sinks that lie less than the margin inside their window
proc window_misses {windows} {
  set margin $::env(CLOCK_WINDOW_MARGIN)
  set misses {}
  dict for {clock window} $windows {
    foreach item [dict get $window arrivals] {
      lassign $item arrival pin
      if {$arrival < [dict get $window low] + $margin || $arrival > [late_aim $clock $window]} {
        lappend misses [list $clock $pin $arrival]
      }
    }
  }
  return $misses
}

# How far the worst sinks lie outside the aims, summed over the clocks
proc window_excess {windows} {
  set margin $::env(CLOCK_WINDOW_MARGIN)
  set excess 0.0
  dict for {clock window} $windows {
    set excess [expr {$excess + max(0.0, [dict get $window low] + $margin - [dict get $window min])
                              + max(0.0, [dict get $window max] - [late_aim $clock $window])}]
  }
  return $excess
}

proc write_windows {channel title windows} {
  puts $channel $title
  puts $channel [format "  %-10s %7s %7s %7s %7s %9s %9s" clock min max mean skew low_mrg high_mrg]
  dict for {clock window} $windows {
    dict with window {
      puts $channel [format "  %-10s %7.3f %7.3f %7.3f %7.3f %9.3f %9.3f" \
        $clock $min $max $mean [expr {$max - $min}] [expr {$min - $low}] [expr {$high - $max}]]
    }
    puts $channel [format "  %-10s earliest %s, latest %s" "" [dict get $window earliest] [dict get $window latest]]
  }
  puts $channel ""
}

# The longest delay cell that fits the gap within half the shortest one's
# delay, or none
proc window_delay_cell {gap} {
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

# Earliest arrival aimed at: the margin inside the window, or later where
# the clock's spread would not fit between its aims otherwise, so that the
# line can then move the whole clock earlier
proc early_aim {clock window} {
  set low_aim [expr {[dict get $window low] + $::env(CLOCK_WINDOW_MARGIN)}]
  expr {max($low_aim, [dict get $window max] - ([late_aim $clock $window] - $low_aim))}
}

# Early sinks get a delay cell ahead of their pins, one leaf net at a time,
# aimed a little past the early aim.
proc pad_early_sinks {windows} {
  set changes {}
  dict for {clock window} $windows {
    set aim [early_aim $clock $window]
    set groups {}
    foreach item [dict get $window arrivals] {
      lassign $item arrival name
      if {$arrival >= $aim} break
      set pin [get_pins $name]
      dict lappend groups [get_name [get_nets -of_objects $pin]] [list $arrival $pin]
    }
    dict for {net items} $groups {
      set earliest [tcl::mathfunc::min {*}[lmap item $items {lindex $item 0}]]
      set cell [window_delay_cell [expr {$aim + 0.05 - $earliest}]]
      if {$cell eq ""} continue
      set pins [lmap item $items {lindex $item 1}]
      set inserted [insert_buffer -buffer_cell $cell -load_pins $pins \
                      -buffer_name ${clock}_window -net_name ${clock}_window]

      # A cell that drives several pins adds more than its line delay, so
      # stronger buffers are tried in turn where it pushes the pins past the
      # late aim, or past the clock's latest sink where that is later. A pad
      # that none of them brings inside comes out again.
      set limit [expr {max([late_aim $clock $window], [dict get $window max])}]
      set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
      foreach stronger $::env(CLOCK_PAD_STRONGER) {
        if {$latest <= $limit} break
        replace_cell $inserted $stronger
        set cell $stronger
        set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
      }
      if {$latest > $limit} {
        set name [get_name $inserted]
        if {$name eq "" || [llength [get_cells -quiet $name]] != 1} {
          error "no single cell named '$name' to take out"
        }
        remove_buffers $name
        lappend changes [format "%s: %s ahead of %d sinks on %s not kept, they would arrive at %.3f ns" \
          $clock $cell [llength $pins] $net $latest]
        continue
      }
      set_dont_touch $inserted
      lappend changes [format "%s: %s ahead of %d sinks on %s, earliest %.3f ns, aim %.3f ns" \
        $clock $cell [llength $pins] $net $earliest $aim]
    }
  }
  return $changes
}

# Early sinks are padded first. A clock whose latest sinks are late, or
# whose earliest are early, is then moved as a whole by resizing cells of
# its delay line, and sinks left early by the moves are padded again. A
# line change is kept only if it brings that clock's own sinks closer to
# its aims. The clk_core line also carries the divided clocks, so their
# own lines are then resized to put them back at the offset after
# clk_core's mean that the tree aimed at, which holds the latency
# difference between the clocks.
proc repair_clock_windows {windows} {
  set margin $::env(CLOCK_WINDOW_MARGIN)
  set changes [pad_early_sinks $windows]

  set masters [lmap {cell delay} $::env(CLOCK_DELAY_CELLS) {set cell}]
  lappend masters sg13g2_buf_4 sg13g2_buf_8
  set divided {clk_div2 clk_div4}
  foreach clock [dict keys $windows] {
    if {$clock in $divided} continue

    # One line cell changes at a time, up to three, while the latest sink
    # is late or the earliest early. Of the changes that bring the sinks
    # closest to the aims, the one that moves the clock least is kept.
    for {set round 0} {$round < 3} {incr round} {
      set windows [clock_windows]
      set window [dict get $windows $clock]
      if {[dict get $window max] <= [late_aim $clock $window] &&
          [dict get $window min] >= [dict get $window low] + $margin} break
      set start [window_excess [dict create $clock $window]]
      set best $start
      set best_shift Inf
      set choice {}
      foreach inst [get_cells -quiet ${clock}_delay*] {
        unset_dont_touch $inst
        set original [get_property $inst ref_name]
        foreach master $masters {
          if {$master eq $original} continue
          replace_cell $inst $master
          set trial [clock_windows]
          set excess [window_excess [dict create $clock [dict get $trial $clock]]]
          set shift [expr {abs([dict get $trial $clock mean] - [dict get $window mean])}]
          if {$excess < $start - 0.001 &&
              ($excess < $best - 0.001 || ($excess <= $best + 0.001 && $shift < $best_shift))} {
            set best $excess
            set best_shift $shift
            set choice [list $inst $original $master]
          }
          replace_cell $inst $original
        }
        set_dont_touch $inst
      }
      if {![llength $choice]} {
        lappend changes [format "%s: sinks %.3f to %.3f ns, no line cell change brings them closer to the aims" \
          $clock [dict get $window min] [dict get $window max]]
        break
      }
      lassign $choice inst original master
      unset_dont_touch $inst
      replace_cell $inst $master
      set_dont_touch $inst
      set moved [dict get [clock_windows] $clock]
      lappend changes [format "%s: line cell %s from %s to %s, sinks now %.3f to %.3f ns" \
        $clock [get_name $inst] $original $master [dict get $moved min] [dict get $moved max]]
    }
  }

  # The divided clocks' lines, one cell change at a time, up to three
  foreach clock $divided {
    for {set round 0} {$round < 3} {incr round} {
      set windows [clock_windows]
      set aim [expr {[dict get $windows clk_core mean] + $::env(CLOCK_DIVIDED_OFFSET)}]
      set start [expr {abs([dict get $windows $clock mean] - $aim)}]
      set best $start
      set choice {}
      foreach inst [get_cells -quiet ${clock}_delay*] {
        unset_dont_touch $inst
        set original [get_property $inst ref_name]
        foreach master $masters {
          if {$master eq $original} continue
          replace_cell $inst $master
          set gap [expr {abs([dict get [clock_windows] $clock mean] - $aim)}]
          if {$gap < $best - 0.005} {
            set best $gap
            set choice [list $inst $original $master]
          }
          replace_cell $inst $original
        }
        set_dont_touch $inst
      }
      if {![llength $choice]} break
      lassign $choice inst original master
      unset_dont_touch $inst
      replace_cell $inst $master
      set_dont_touch $inst
      lappend changes [format "%s: line cell %s from %s to %s, mean now %.3f ns against %.3f ns" \
        $clock [get_name $inst] $original $master [dict get [clock_windows] $clock mean] $aim]
    }
  }
  lappend changes {*}[pad_early_sinks [clock_windows]]
  return $changes
}

# =============================================================================
# Change records
# =============================================================================

proc design_state {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms [lmap iterm [$net getITerms] {
      format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    dict set nets [$net getName] [lsort $terms]
  }
  dict create cells $cells nets $nets
}

proc changed_instances {before} {
  set cells [dict get $before cells]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] ||
        [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName] ||
        [lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc destroy_changed_wires {before} {
  set nets [dict get $before nets]
  set touched {}
  foreach inst [changed_instances $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set terms [lsort [lmap iterm [$net getITerms] {
      format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    if {![dict exists $nets $name] || [dict get $nets $name] ne $terms} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  dict size $touched
}

proc write_changes {channel before} {
  set cells [dict get $before cells]
  set added {}
  set resized {}
  set moved 0
  set remaining {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(fill|decap)_} $master]} continue
    dict set remaining $name 1
    if {![dict exists $cells $name]} {
      dict incr added $master
    } elseif {[lindex [dict get $cells $name] 0] ne $master} {
      dict incr resized "[lindex [dict get $cells $name] 0] to $master"
    } elseif {[lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
      incr moved
    }
  }
  set removed 0
  dict for {name state} $cells {
    if {![dict exists $remaining $name] && ![regexp {^sg13g2_(fill|decap)_} [lindex $state 0]]} {
      incr removed
    }
  }
  dict for {master count} $added {
    puts $channel [format "  %-32s %10d" "added $master" $count]
  }
  dict for {change count} $resized {
    puts $channel [format "  %-32s %10d" "resized $change" $count]
  }
  puts $channel [format "  %-32s %10d" "cells removed" $removed]
  puts $channel [format "  %-32s %10d" "cells moved" $moved]
}
