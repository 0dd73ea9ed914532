# -----------------------------------------------------------------------------
# macros.tcl  Reorder-buffer macros at the corners, coefficient macro south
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
if {[llength $rob_insts] != 4 || [llength $coef_insts] != 1} {
  error "expected 4 reorder-buffer macros and 1 coefficient macro, found\
         [llength $rob_insts] and [llength $coef_insts]"
}

# =============================================================================
# Reorder buffer
# =============================================================================

# One macro at each corner. The pins lie on the macro's south edge, so the
# north macros stay unrotated and the south ones are mirrored about x, and
# every pin edge faces the middle band. Slots 0 to 7 are west, near the
# ingress, in the order of the slot map.
set corners {
  south_west {x0 y0 MX}
  north_west {x0 y1 R0}
  south_east {x1 y0 MX}
  north_east {x1 y1 R0}
}

foreach {corner edges} $corners name $rob_insts {
  lassign $edges x_edge y_edge orientation
  set x [expr {$x_edge eq "x0" ? $core_x0 : $core_x1 - $rob_width}]
  set y [expr {$y_edge eq "y0" ? $core_y0 : $core_y1 - $rob_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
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
