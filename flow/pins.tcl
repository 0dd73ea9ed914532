# -----------------------------------------------------------------------------
# pins.tcl  Pin edges and regions from the macro placement
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die_y1  [expr {double([$die yMax]) / $dbu}]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(ROB_MACRO)} {
    set rob_width  [expr {double([$master getWidth]) / $dbu}]
    set rob_height [expr {double([$master getHeight]) / $dbu}]
  } elseif {[$master getName] eq $::env(COEF_MACRO)} {
    set coef_box [$inst getBBox]
    set coef_x0 [expr {double([$coef_box xMin]) / $dbu}]
    set coef_x1 [expr {double([$coef_box xMax]) / $dbu}]
  }
}

set clearance 20
set pair_height [expr {2 * $rob_height + $::env(MACRO_CHANNEL)}]
set band_y0  [expr {$core_y0 + $pair_height + $clearance}]
set band_y1  [expr {$core_y1 - $pair_height - $clearance}]
set gap_x0   [expr {$core_x0 + $rob_width + $clearance}]
set gap_x1   [expr {$core_x1 - $rob_width - $clearance}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# West: packet ingress and the MAC clock and reset
set_io_pin_constraint -region left:$band_y0-$band_y1 \
  -pin_names [port_names {s_axis_* clk_mac rst_mac_n}]

# East: sample output
set_io_pin_constraint -region right:$band_y0-$band_y1 \
  -pin_names [port_names {smp_*}]

# South, either side of the coefficient macro: register port and scan
set_io_pin_constraint -region bottom:$gap_x0-[expr {$coef_x0 - $clearance}] \
  -pin_names [port_names {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_io_pin_constraint -region bottom:[expr {$coef_x1 + $clearance}]-$gap_x1 \
  -pin_names [port_names {reg_ack reg_rdata[*] scan_en scan_in[*] scan_out[*]}]

# North: clock root, test and reset controls
set_io_pin_constraint -region top:$gap_x0-$gap_x1 \
  -pin_names [port_names {scan_clk div_sync rst_core_n test_mode}]

# The core clock pin sits mid north, above the clock root.
place_pin -pin_name clk_core -layer $::env(IO_PLACER_V) \
  -location [list [expr {($core_x0 + $core_x1) / 2}] $die_y1] -force_to_die_boundary
