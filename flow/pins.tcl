# -----------------------------------------------------------------------------
# pins.tcl  Signal pins at the places of the footprint record
# -----------------------------------------------------------------------------

# The block replaces release 1.2 on the chip, so every signal pin keeps the
# layer, shape and place that the footprint record gives it.
set record [open $::env(FOOTPRINT_RECORD)]
set placed {}
while {[gets $record line] >= 0} {
  if {[lindex $line 0] ne "pin"} continue
  lassign $line - name direction layer edge x0 y0 x1 y1 width height
  place_pin -pin_name $name -layer $layer -pin_size [list $width $height] \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  lappend placed $name
}
close $record

# Every port of the netlist must have a place in the record.
set missing {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni $placed} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] ports have no place in $::env(FOOTPRINT_RECORD), such as [lrange $missing 0 4]"
}
