# -----------------------------------------------------------------------------
# clock_nets.tcl  Whole clock networks marked as clock nets for the fill
# -----------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(FLOW_RESULTS)/final.odb

set block [ord::get_db_block]

# The tree builder marks the nets that it builds, and the scan clock's
# branches to the clock multiplexers stay signal nets. The fill keeps clear
# of clock nets alone, so every net that feeds a clock net through a
# buffer, delay cell, multiplexer data input or clock gate is marked too.
# Each clock driver's inputs that carry the clock
proc clock_inputs {inst} {
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^sg13g2_(buf|dlygate4sd[0-9]|inv)_} { return {A} }
    {^sg13g2_mux2_}                      { return {A0 A1} }
    {^sg13g2_slgcp_}                     { return {CLK} }
  }
  error "clock net driven by $master ([$inst getName]), whose clock input is not known"
}

set pending {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend pending $net
  }
}
set marked_by_router [llength $pending]

set added {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin [clock_inputs $inst] {
      set input [$inst findITerm $pin]
      set source [$input getNet]
      if {$source eq "NULL" || [$source getSigType] eq "CLOCK"} continue
      if {[$source getSigType] ne "SIGNAL"} {
        error "[$source getName] feeds the clock net [$net getName] and is a [$source getSigType] net"
      }
      $source setSigType CLOCK
      lappend added [$source getName]
      lappend pending $source
    }
  }
}

# =============================================================================
# Report and results
# =============================================================================

set report [open $::env(FLOW_REPORTS)/clock_nets.rpt w]
puts $report [format "%-40s %6d" "clock nets of the tree builder" $marked_by_router]
puts $report [format "%-40s %6d" "nets added to the clock networks" [llength $added]]
foreach name [lsort $added] {
  puts $report "  $name"
}
close $report

# The scan clock reaches both clock multiplexers, so a run that adds no net
# has not traced the networks.
if {![llength $added]} {
  error "no scan clock branch was found ahead of the clock multiplexers"
}
write_def $::env(FLOW_RESULTS)/fill_clocks.def
