# -----------------------------------------------------------------------------
# macros.tcl  Reorder-buffer pairs at the corners, coefficient macro south
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set rob_insts  {}
set coef_insts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(ROB_MACRO)} {
    lappend rob_insts [$inst getName]
  } elseif {$master eq $::env(COEF_MACRO)} {
    lappend coef_insts [$inst getName]
  }
}
set rob_insts [lsort -dictionary $rob_insts]
if {[llength $rob_insts] != 8 || [llength $coef_insts] != 1} {
  error "expected 8 reorder-buffer macros and 1 coefficient macro, found\
         [llength $rob_insts] and [llength $coef_insts]"
}

# =============================================================================
# Reorder buffer
# =============================================================================

# Pair k holds u_ram(2k) below u_ram(2k+1). The macros' pins lie on their
# south edge, so the lower macro is mirrored about x and both pin edges face
# the channel between them.
set channel $::env(MACRO_CHANNEL)
set pair_height [expr {2 * $rob_height + $channel}]
set corners {
  south_west {x0 y0}
  north_west {x0 y1}
  south_east {x1 y0}
  north_east {x1 y1}
}

# Global placement is kept out of the mouth of each channel, where the
# channel's wires leave for the middle of the core and would crowd the
# routes. The blockage is soft, so legalization may still use it.
set mouth 40

set pair 0
foreach {corner edges} $corners {
  lassign $edges x_edge y_edge
  set x [expr {$x_edge eq "x0" ? $core_x0 : $core_x1 - $rob_width}]
  set y [expr {$y_edge eq "y0" ? $core_y0 : $core_y1 - $pair_height}]
  set lower [lindex $rob_insts [expr {2 * $pair}]]
  set upper [lindex $rob_insts [expr {2 * $pair + 1}]]
  place_macro -macro_name $lower -location [list $x $y] -orientation MX -exact
  place_macro -macro_name $upper -location [list $x [expr {$y + $rob_height + $channel}]] \
    -orientation R0 -exact

  set mouth_x [expr {$x_edge eq "x0" ? $x + $rob_width : $x - $mouth}]
  create_blockage -soft -region [list $mouth_x [expr {$y + $rob_height}] \
    [expr {$mouth_x + $mouth}] [expr {$y + $rob_height + $channel}]]
  incr pair
}

# =============================================================================
# Coefficient macro
# =============================================================================

# Centred in the south gap on the site grid, pins facing north
set coef_x [expr {$core_x0 + round(($core_x1 - $core_x0 - $coef_width) / 2 / $site_width) * $site_width}]
place_macro -macro_name [lindex $coef_insts 0] -location [list $coef_x $core_y0] \
  -orientation MX -exact

foreach name [concat $rob_insts $coef_insts] {
  [$block findInst $name] setPlacementStatus FIRM
}
