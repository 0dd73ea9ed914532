# -----------------------------------------------------------------------------
# supply_check.tcl  Supply pins on their nets and grid connectivity
# -----------------------------------------------------------------------------

# The grid check follows the supply nets only, so a supply pin that no rule
# put on a net goes unseen there. Open pins are counted first.
proc check_supplies {stage args} {
  set open_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open_pins]} {
    error "[llength $open_pins] supply pins on no net, such as [lrange $open_pins 0 4]"
  }

  foreach net {VDD VSS} {
    set errors $::env(FLOW_REPORTS)/grid_${stage}_$net.rpt
    if {[catch {check_power_grid -net $net {*}$args -error_file $errors} message]} {
      error "grid check failed on $net, see $errors: $message"
    }
  }
}
