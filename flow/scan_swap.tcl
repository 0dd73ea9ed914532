# -----------------------------------------------------------------------------
# scan_swap.tcl  Flip-flops to scan flip-flops, enable on scan_en
# -----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_masters {}
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_masters $plain [$db findMaster $scan]
}

# A scan flop has two pins more than its plain twin, which odb will not swap
# in place: each flop is made anew under its own name with its nets. Until
# the chains are stitched after placement, each scan data input shares the
# functional data net, so the flop loads the same value in either mode and
# no scan pin is left open.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_masters $plain]} continue

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [dict get $scan_masters $plain] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [dict get $nets D]
  incr swapped
}

set scan_report [open $::env(FLOW_REPORTS)/scan_swap.rpt w]
puts $scan_report "scan flops $swapped"
close $scan_report
