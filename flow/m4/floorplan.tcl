# -----------------------------------------------------------------------------
# floorplan.tcl  Derivative core, macros, pins, scan flops and grid
# -----------------------------------------------------------------------------

source flow/load.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set reports  $::env(FLOW_REPORTS)
file mkdir $reports $::env(FLOW_RESULTS)

# =============================================================================
# Core size
# =============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size $::env(ROB_MACRO)]  rob_width  rob_height
lassign [master_size $::env(COEF_MACRO)] coef_width coef_height

# The outline is frozen and is read from its record. The core
# keeps the margin on every side, rounded to whole sites and rows.
set record [open $::env(OUTLINE_RECORD)]
while {[gets $record line] >= 0} {
  if {[lindex $line 0] eq "outline"} {
    lassign $line - die_x1 die_y1
  }
}
close $record
if {![info exists die_x1]} {
  error "no outline in $::env(OUTLINE_RECORD)"
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_x0 [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set core_y0 [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_x1 [expr {$die_x1 - $core_x0}]
set core_y1 [expr {$die_y1 - $core_y0}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect > $::env(CORE_ASPECT_MAX)} {
  error "core aspect ratio [format %.2f $aspect] exceeds $::env(CORE_ASPECT_MAX)"
}
set least_width [expr {2 * $rob_width + $coef_width + 2 * $::env(IO_SOUTH_ROOM)}]
if {$core_width < $least_width} {
  error "core width $core_width um leaves no room for the south pins beside the coefficient macro"
}

initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set size_report [open $reports/core_size.rpt w]
puts $size_report [format "%-22s %12.1f um2" "cell area"      $cell_area]
puts $size_report [format "%-22s %12.1f um2" "macro area"     $macro_area]
puts $size_report [format "%-22s %12.1f %%"  "utilization"    \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $size_report [format "%-22s %12.1f um2" "core area"      [expr {$core_width * $core_height}]]
puts $size_report [format "%-22s %12.2f um"  "core width"     $core_width]
puts $size_report [format "%-22s %12.2f um"  "core height"    $core_height]
puts $size_report [format "%-22s %12.3f"     "aspect ratio"   $aspect]
puts $size_report [format "%-22s %12.2f um"  "die width"      $die_x1]
puts $size_report [format "%-22s %12.2f um"  "die height"     $die_y1]
close $size_report

# =============================================================================
# Macros, halos and blockages
# =============================================================================

source flow/m4/macros.tcl

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# =============================================================================
# Tie cells
# =============================================================================

# Each tie output drives one pin from close by, so the many constant macro
# inputs get their ties along the pin edges.
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */sg13g2_tiehi/L_HI]

# =============================================================================
# Pins
# =============================================================================

source flow/m4/pins.tcl

# =============================================================================
# Scan flops and power grid
# =============================================================================

# Scan flops are swapped in ahead of the grid, whose global connections then
# reach their supply pins too.
source flow/scan_swap.tcl

source $::env(PDN_TCL)

write_db  $::env(FLOW_RESULTS)/floorplan.odb
write_def $::env(FLOW_RESULTS)/floorplan.def
