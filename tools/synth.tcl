# -----------------------------------------------------------------------------
# synth.tcl  gatesyn script for difrx at the slow corner
# -----------------------------------------------------------------------------

set top      $::env(SYNTH_TOP)
set sources  $::env(SYNTH_SOURCES)
set sdc      $::env(SYNTH_SDC)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)

set_thread_count 8

# =============================================================================
# Libraries
# =============================================================================

# Slow corner. The standard cells come first, since the first Liberty sets
# the units, and the SRAMs last.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

# Without the technology LEF the library's wire load model is used, which
# more than doubles the wire load on a block of this size.
read_lef -tech $::env(TECH_LEF)

set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp
              sg13g2_dlygate4sd* sg13g2_decap_* sg13g2_fill_*}

# =============================================================================
# Design
# =============================================================================

# Registers keep their names and count, so that the register-level checks
# pair them with the RTL. The layout needs "/" between levels.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# Units are optimised across their borders and written flat, with each cell
# named under its unit for the counts.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# =============================================================================
# Build
# =============================================================================

synthesize

report_results
report_results             > $reports/results.rpt
report_estimate            > $reports/estimate.rpt
report_cell_usage -flat    > $reports/cells.rpt
report_checks -path_count 20 > $reports/paths.rpt

# Cells and area per unit
set units {}
set area  {}
foreach cell [get_cells *] {
  set unit [lindex [split [get_full_name $cell] /] 0]
  if {![string match u_* $unit]} { set unit top }
  dict incr units $unit
  if {![dict exists $area $unit]} { dict set area $unit 0.0 }
  dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
}
set table [open $reports/units.rpt w]
puts $table [format "%-14s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area  0.0
foreach unit [lsort [dict keys $units]] {
  puts $table [format "%-14s %8d %12.1f" $unit [dict get $units $unit] [dict get $area $unit]]
  incr total_cells [dict get $units $unit]
  set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts $table [format "%-14s %8d %12.1f" total $total_cells $total_area]
close $table

write_netlist -flat -paths $netlist
