# -----------------------------------------------------------------------------
# clocks_only_activity.tcl  Workload activity of the clock ports alone
# -----------------------------------------------------------------------------

set "::so::activity(clk_core)" {2.4001e+08 0.49994}
set "::so::activity(clk_mac)" {2.49999e+08 0.499998}
foreach {objects setter} [list [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
