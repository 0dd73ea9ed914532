# -----------------------------------------------------------------------------
# metal_eco_route.tcl  Routing of the changed nets alone
# -----------------------------------------------------------------------------

# The router also moves the wires of nets next to the ones that it routes.
# Every net outside the change is therefore held as special wiring, which
# the router only avoids, and the changed nets are routed around it. A pass
# routes the changed nets of one kind, clock or signal, on the layers of
# METAL_ECO_ROUTE_LAYERS. A changed net routed by an earlier pass is held
# too, and one of a later pass waits without wires.
source flow/load.tcl
if {[file extension $::env(METAL_ECO_ROUTE_DB)] eq ".def"} {
  read_def $::env(METAL_ECO_ROUTE_DB)
} else {
  read_db $::env(METAL_ECO_ROUTE_DB)
}
set block [ord::get_db_block]
set results $::env(METAL_ECO_RESULTS)
set pass $::env(METAL_ECO_ROUTE_PASS)

set changed {}
set names_file [open $::env(METAL_ECO_CHANGED_NETS)]
while {[gets $names_file name] >= 0} {
  dict set changed $name 1
}
close $names_file

set routed {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $::env(METAL_ECO_ROUTE_DB)"
  }
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  if {$clock == ($::env(METAL_ECO_ROUTE_KIND) eq "clock")} {
    dict set routed $name 1
  }
}
set routed_file [open $results/$pass.nets w]
puts -nonewline $routed_file [join [lsort [dict keys $routed]] \n]
close $routed_file

# A change without nets of this kind leaves the pass nothing to route, and
# the splice then takes no net from its DEF.
if {![dict size $routed]} {
  puts "no changed net of kind $::env(METAL_ECO_ROUTE_KIND), nothing routed"
  write_def $results/$pass.def
  exit
}

# =============================================================================
# Held wiring
# =============================================================================

proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
          [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held_nets {}
set waiting 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [string map {\\ ""} [$net getName]]
  if {[dict exists $routed $name]} {
    continue
  }
  if {[dict exists $changed $name] && [$net getWire] eq "NULL"} {
    $net setSpecial
    incr waiting
    continue
  }
  hold_net $net
  lappend held_nets $net
}
puts "held nets [llength $held_nets], nets of a later pass $waiting, nets routed [dict size $routed]"

# =============================================================================
# Routing
# =============================================================================

set_routing_layers -signal $::env(METAL_ECO_ROUTE_LAYERS)
foreach {layers share} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}
global_route -verbose
lassign [split $::env(METAL_ECO_ROUTE_LAYERS) -] bottom top
detailed_route -output_drc $results/drc_$pass.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# =============================================================================
# Opens
# =============================================================================

# The router counts no violation for a net that it leaves open, such as one
# marked special, so an open would first show in LVS. Each routed net must
# join all of its pins through its own wire, judged by shapes that touch on
# one layer.
proc layer_box {layer x1 y1 x2 y2} {
  list [$layer getName] $x1 $y1 $x2 $y2
}

proc shape_boxes {shape} {
  if {![$shape isVia]} {
    return [list [layer_box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set origin [$via getBBox]
  set dx [expr {[$shape xMin] - [$origin xMin]}]
  set dy [expr {[$shape yMin] - [$origin yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [layer_box [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  }
  if {![llength $boxes]} {
    error "via [$via getName] has no shapes"
  }
  return $boxes
}

proc touching {first second} {
  foreach a $first {
    lassign $a layer ax1 ay1 ax2 ay2
    foreach b $second {
      lassign $b other bx1 by1 bx2 by2
      if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}

# Pins that the net's wire leaves apart from its first pin
proc open_pins {net} {
  set pieces {}
  set names {}
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend boxes [layer_box [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    lappend pieces $boxes
    lappend names "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [layer_box [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pieces $boxes
    lappend names [$bterm getName]
  }
  foreach boxes $pieces name $names {
    if {![llength $boxes]} {
      error "pin $name of net [$net getName] has no shapes"
    }
  }
  set pins [llength $pieces]
  if {[$net getWire] ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      lappend pieces [shape_boxes $shape]
    }
  }

  # Pieces that touch share a group
  set count [llength $pieces]
  for {set item 0} {$item < $count} {incr item} {
    set group($item) $item
  }
  for {set first 0} {$first < $count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      set a $first
      while {$group($a) != $a} {set a $group($a)}
      set b $second
      while {$group($b) != $b} {set b $group($b)}
      if {$a != $b && [touching [lindex $pieces $first] [lindex $pieces $second]]} {
        set group($b) $a
      }
    }
  }
  set apart {}
  for {set item 0} {$item < $pins} {incr item} {
    set root $item
    while {$group($root) != $root} {set root $group($root)}
    if {$item == 0} {
      set joined $root
    } elseif {$root != $joined} {
      lappend apart [lindex $names $item]
    }
  }
  return $apart
}

set open 0
foreach name [lsort [dict keys $routed]] {
  set apart [open_pins [$block findNet $name]]
  if {[llength $apart]} {
    puts "changed net $name is open after routing: [join $apart {, }] not joined to its first pin"
    incr open
  }
}
if {$open} {
  error "changed nets of $pass open after routing: $open"
}
puts "changed nets of $pass: [dict size $routed], every pin joined"

# Only the routed nets are read from this pass's DEF, and the held nets
# leave it without wires, since DEF can't carry some of their patches as
# special wiring.
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $results/$pass.def
