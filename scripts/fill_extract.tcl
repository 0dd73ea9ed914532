# -----------------------------------------------------------------------------
# fill_extract.tcl  Capacitance extraction of a labelled GDS
# -----------------------------------------------------------------------------

gds read $::env(FILL_GDS)
load $::env(DESIGN_NAME)
select top cell

extract path $::env(FILL_EXTRACT_DIR)
extract style ngspice()
extract do capacitance
extract do coupling
extract no resistance
extract all

quit -noprompt
