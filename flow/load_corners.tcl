# -----------------------------------------------------------------------------
# load_corners.tcl  Technology, cells and macros at the slow and fast corners
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
define_corners slow fast

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
