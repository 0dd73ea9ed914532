# -----------------------------------------------------------------------------
# timing_report.tcl  Setup slack per path group and worst paths
# -----------------------------------------------------------------------------

proc report_slack_by_group {stage} {
  set digits 3
  set report [open $::env(FLOW_REPORTS)/timing_$stage.rpt w]
  puts $report [format "%-16s %10s %10s %10s" group wns_ns tns_ns failing]
  set groups [lmap clock [all_clocks] { get_name $clock }]
  lappend groups asynchronous {path delay}
  foreach group $groups {
    set ends [find_timing_paths -path_group [list $group] -path_delay max -sort_by_slack \
                -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set worst [get_property [lindex $ends 0] slack]
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $report [format "%-16s %10.${digits}f %10.${digits}f %10d" $group $worst $total $failing]
  }
  close $report

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits $digits > $::env(FLOW_REPORTS)/paths_$stage.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(FLOW_REPORTS)/drv_$stage.rpt
}

# Setup and hold slack per path group and corner
proc report_corner_slack {stage corners} {
  set digits 3
  set report [open $::env(FLOW_REPORTS)/timing_corners_$stage.rpt w]
  puts $report [format "%-8s %-6s %-16s %10s %10s %10s" corner check group wns_ns tns_ns failing]
  set groups [lmap clock [all_clocks] { get_name $clock }]
  lappend groups asynchronous {path delay}
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      foreach group $groups {
        set ends [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
                    -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $ends]} continue
        set worst [get_property [lindex $ends 0] slack]
        set total 0.0
        set failing 0
        foreach end $ends {
          set slack [get_property $end slack]
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        puts $report [format "%-8s %-6s %-16s %10.${digits}f %10.${digits}f %10d" \
          $corner $check $group $worst $total $failing]
      }
    }
  }
  close $report
}
