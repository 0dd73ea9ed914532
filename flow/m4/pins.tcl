# -----------------------------------------------------------------------------
# pins.tcl  Derivative signal pins along the block's edges
# -----------------------------------------------------------------------------

set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

foreach name [concat $rob_insts $coef_insts] {
  set box [[$block findInst $name] getBBox]
  dict set macro_box $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    { expr {double($value) / $dbu} }]
}
lassign [dict get $macro_box [lindex $rob_insts 0]] - - west_x1 south_y1
lassign [dict get $macro_box [lindex $rob_insts 1]] - north_y0 - -
lassign [dict get $macro_box [lindex $rob_insts 2]] east_x0 - - -
lassign [dict get $macro_box [lindex $coef_insts 0]] coef_x0 - coef_x1 -

# Pins sit on the routing tracks of their layer, Metal2 on the north and
# south edges and Metal3 on the west and east edges, as in the block.
set track_pitch 0.48
set row_pitch   0.42
set clearance   10

# ports in bit order
proc ports_of {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# Places names in order at pitch from start, along x on a north or south
# edge and along y on a west or east edge.
proc place_row {names edge start pitch} {
  global die_x1 die_y1
  set position $start
  foreach name $names {
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $die_y1] }
      west  { set location [list 0 $position] }
      east  { set location [list $die_x1 $position] }
    }
    if {$edge in {south north}} {
      place_pin -pin_name $name -layer $::env(IO_PLACER_V) -pin_size {0.2 0.72} \
        -location $location -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $::env(IO_PLACER_H) -pin_size {0.72 0.2} \
        -location $location -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# Centres a row on middle, on the grid of grid.
proc centred_start {count pitch middle grid} {
  expr {round(($middle - ($count - 1) * $pitch / 2.0) / $grid) * $grid}
}

# =============================================================================
# West: packet ingress
# =============================================================================

# The MAC clock sits in the middle of the band between the west macros, with
# the stream's upper and lower halves either side.
set stream [ports_of {s_axis_tdata[*]}]
set west_order [concat [lrange $stream 0 15] s_axis_tready rst_mac_n clk_mac s_axis_tlast \
  s_axis_tvalid [lrange $stream 16 31]]
set band_middle [expr {($south_y1 + $north_y0) / 2}]
set pitch [expr {10 * $row_pitch}]
place_row $west_order west [centred_start [llength $west_order] $pitch $band_middle $row_pitch] $pitch

# =============================================================================
# East: sample output
# =============================================================================

set east_order [concat smp_valid smp_fill [ports_of {smp_data[*]}]]
place_row $east_order east [centred_start [llength $east_order] $pitch $band_middle $row_pitch] $pitch

# =============================================================================
# South: register port and scan, either side of the coefficient macro
# =============================================================================

set pitch [expr {4 * $track_pitch}]
set south_west [concat reg_req reg_we [ports_of {reg_addr[*]}] [ports_of {reg_wdata[*]}]]
set south_east [concat reg_ack [ports_of {reg_rdata[*]}] scan_en [ports_of {scan_in[*]}] \
  [ports_of {scan_out[*]}]]
place_row $south_west south \
  [centred_start [llength $south_west] $pitch [expr {($west_x1 + $coef_x0) / 2}] $track_pitch] $pitch
place_row $south_east south \
  [centred_start [llength $south_east] $pitch [expr {($coef_x1 + $east_x0) / 2}] $track_pitch] $pitch

foreach {name low high} [list west $west_x1 $coef_x0 east $coef_x1 $east_x0] {
  set used [expr {[llength [set south_$name]] * $pitch}]
  if {$used > $high - $low - 2 * $clearance} {
    error "[llength [set south_$name]] south pins need $used um beside the coefficient macro,\
           [format %.1f [expr {$high - $low}]] um are free"
  }
}

# =============================================================================
# North: clock, reset and test controls
# =============================================================================

# The core clock pin sits mid north, above the clock root, with the other
# controls to its west in the north gap.
set middle_x [expr {round($die_x1 / 2 / $track_pitch) * $track_pitch}]
place_row clk_core north $middle_x 0
set pitch [expr {50 * $track_pitch}]
place_row {div_sync test_mode rst_core_n scan_clk} north [expr {$middle_x - $pitch}] [expr {-$pitch}]

# =============================================================================
# Check
# =============================================================================

# Every port of the netlist must have been placed.
set missing {}
foreach port [get_ports *] {
  set name [get_name $port]
  set bterm [$block findBTerm $name]
  if {[llength [$bterm getBPins]] == 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] ports have no pin, such as [lrange $missing 0 4]"
}
