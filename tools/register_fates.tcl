# -----------------------------------------------------------------------------
# register_fates.tcl  gatesyn classes of every RTL register bit
# -----------------------------------------------------------------------------

set_thread_count 4

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

# Unlike the release synthesis, the registers are left free, so that the run
# tells every bit that it would drop and why. No netlist is written.
set_design_rules -same_polarity
set_flatten_separator /

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)

synthesize -effort 0 -removed $::env(REGISTER_FATES)
