# -----------------------------------------------------------------------------
# extract_corners.tcl  Parasitics of the routed block at each corner
# -----------------------------------------------------------------------------

set_thread_count $::env(VIEW_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# =============================================================================
# Nominal extraction
# =============================================================================

set stem    $::env(VIEW_SPEF_STEM)
set nominal ${stem}_nominal.spef
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES_FILE)
write_spef $nominal

set input [open $nominal]
set text [read $input]
close $input
file delete $nominal

# =============================================================================
# Corner files
# =============================================================================

# Sign-off extracts once with the same rules and scales the capacitance alone,
# by 1.12 for maximum RC at the slow corner and by 0.88 for minimum RC at the
# fast one. The SPEF's C_UNIT line carries that scale, so each file equals
# sign-off's for its corner.
set capacitance_scale {slow 1.12 typ 1 fast 0.88}

foreach corner $::env(VIEW_CORNERS) {
  set scale [dict get $capacitance_scale [lindex [split $corner _] 0]]
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "$nominal has no C_UNIT line of 1 PF to scale"
  }
  set output [open ${stem}_$corner.spef w]
  puts -nonewline $output $scaled
  close $output
  puts "parasitics $corner: capacitance scale $scale"
}
